.. Written by make integration-tables LEVEL=dsf_rect from release 1.6's views (build 11f5759) in
   build/dsf_rect/views and the sign-off run in build/signoff/dsf_rect. It must not be edited by hand.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, earliest to latest
     - Mean at the port registers
   * - ``clk_core``
     - slow, typical, fast
     - 1.601 to 2.479, 0.997 to 1.524, 0.654 to 0.995 ns
     - 2.333, 1.506, 1.029 ns
   * - ``clk_line``
     - slow, typical, fast
     - 1.124 to 1.373, 0.709 to 0.855, 0.470 to 0.558 ns
     - 1.336, 0.852, 0.577 ns
   * - ``clk_fabric``
     - slow, typical, fast
     - 0.634 to 0.715, 0.400 to 0.449, 0.271 to 0.305 ns
     - 0.763, 0.492, 0.343 ns
