.. Written by make integration-tables LEVEL=dsf_150 from release 1.7's views (build 9fc083d) in build/views
   and the sign-off run in build/signoff/dsf_150. It must not be edited by hand.

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Clock to output, max (ns)
     - Clock to output, min (ns)
   * - ``ahb_*``, ``irq``, ``rst_fabric_n``
     - slow
     - 1.083 / 1.080
     - 0.069 / 0.069
     - 1.985 / 2.084
     - 1.268 / 1.204
   * - ``ahb_*``, ``irq``, ``rst_fabric_n``
     - typ
     - 0.645 / 0.642
     - 0.060 / 0.060
     - 1.192 / 1.252
     - 0.785 / 0.746
   * - ``ahb_*``, ``irq``, ``rst_fabric_n``
     - fast
     - 0.395 / 0.392
     - 0.053 / 0.053
     - 0.747 / 0.785
     - 0.520 / 0.494
   * - ``dba_*``
     - slow
     - 0.673 / 0.673
     - 1.426 / 1.426
     - 3.986 / 4.185
     - 3.210 / 3.051
   * - ``dba_*``
     - typ
     - 0.371 / 0.371
     - 0.914 / 0.914
     - 2.416 / 2.537
     - 1.973 / 1.876
   * - ``dba_*``
     - fast
     - 0.206 / 0.206
     - 0.616 / 0.616
     - 1.533 / 1.610
     - 1.296 / 1.232
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - slow
     - 1.191 / 1.191
     - 1.195 / 1.195
     - 5.910 / 6.200
     - 4.064 / 3.861
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - typ
     - 0.573 / 0.573
     - 0.773 / 0.773
     - 3.521 / 3.697
     - 2.439 / 2.317
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - fast
     - 0.269 / 0.269
     - 0.527 / 0.527
     - 2.212 / 2.322
     - 1.564 / 1.486
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - slow
     - 1.074 / 1.074
     - -0.677 / -0.677
     - 1.491 / 1.565
     - 1.433 / 1.361
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - typ
     - 0.596 / 0.596
     - -0.340 / -0.340
     - 0.914 / 0.960
     - 0.873 / 0.829
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - fast
     - 0.312 / 0.312
     - -0.163 / -0.163
     - 0.593 / 0.622
     - 0.571 / 0.542
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - slow
     - -0.112 / -0.112
     - 0.436 / 0.437
     - 4.175 / 4.382
     - 4.109 / 3.903
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - typ
     - -0.092 / -0.092
     - 0.289 / 0.289
     - 2.468 / 2.590
     - 2.428 / 2.307
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - fast
     - -0.073 / -0.073
     - 0.200 / 0.200
     - 1.532 / 1.608
     - 1.514 / 1.438
   * - ``tm_*``
     - slow
     - -0.041 / -0.041
     - 1.474 / 1.474
     - 3.217 / 3.376
     - 3.147 / 2.991
   * - ``tm_*``
     - typ
     - -0.063 / -0.063
     - 0.925 / 0.925
     - 1.992 / 2.091
     - 1.943 / 1.846
   * - ``tm_*``
     - fast
     - -0.073 / -0.073
     - 0.623 / 0.623
     - 1.306 / 1.371
     - 1.282 / 1.218
   * - ``xgmii_*``
     - slow
     - 
     - 
     - 2.248 / 2.360
     - 1.986 / 1.887
   * - ``xgmii_*``
     - typ
     - 
     - 
     - 1.365 / 1.433
     - 1.230 / 1.169
   * - ``xgmii_*``
     - fast
     - 
     - 
     - 0.874 / 0.917
     - 0.807 / 0.767
