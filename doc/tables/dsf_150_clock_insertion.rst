.. Written by make integration-tables LEVEL=dsf_150 from release 1.6's views (build 11f5759) in build/views
   and the sign-off run in build/signoff/dsf_150. It must not be edited by hand.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, earliest to latest
     - Mean at the port registers
   * - ``clk_core``
     - slow, typical, fast
     - 1.938 to 2.726, 1.214 to 1.713, 0.815 to 1.142 ns
     - 2.550, 1.642, 1.125 ns
   * - ``clk_line``
     - slow, typical, fast
     - 1.299 to 1.515, 0.821 to 0.942, 0.542 to 0.626 ns
     - 1.513, 0.963, 0.654 ns
   * - ``clk_fabric``
     - slow, typical, fast
     - 0.582 to 0.660, 0.369 to 0.419, 0.249 to 0.284 ns
     - 0.727, 0.479, 0.337 ns
