.. Written by make integration-tables LEVEL=dsf_150 from release 1.7's views (build 9fc083d) in build/views
   and the sign-off run in build/signoff/dsf_150. It must not be edited by hand.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, earliest to latest
     - Mean at the port registers
   * - ``clk_core``
     - slow, typical, fast
     - 1.693 to 2.495, 1.063 to 1.624, 0.713 to 1.114 ns
     - 2.309, 1.500, 1.033 ns
   * - ``clk_line``
     - slow, typical, fast
     - 1.252 to 1.476, 0.778 to 0.911, 0.513 to 0.599 ns
     - 1.430, 0.916, 0.624 ns
   * - ``clk_fabric``
     - slow, typical, fast
     - 0.561 to 0.641, 0.357 to 0.402, 0.243 to 0.272 ns
     - 0.677, 0.438, 0.305 ns
