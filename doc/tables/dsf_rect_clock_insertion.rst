.. Written by make integration-tables LEVEL=dsf_rect from release 1.7's views (build 9fc083d) in
   build/dsf_rect/views and the sign-off run in build/signoff/dsf_rect. It must not be edited by hand.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, earliest to latest
     - Mean at the port registers
   * - ``clk_core``
     - slow, typical, fast
     - 1.650 to 2.453, 1.035 to 1.514, 0.696 to 0.999 ns
     - 2.294, 1.469, 1.000 ns
   * - ``clk_line``
     - slow, typical, fast
     - 1.154 to 1.345, 0.721 to 0.842, 0.474 to 0.553 ns
     - 1.414, 0.892, 0.591 ns
   * - ``clk_fabric``
     - slow, typical, fast
     - 0.562 to 0.650, 0.357 to 0.407, 0.243 to 0.274 ns
     - 0.688, 0.447, 0.312 ns
