.. Written by make integration-tables LEVEL=dsf_150 from release 1.6's views (build 11f5759) in build/views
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
     - 1.378 / 1.377
     - 0.102 / 0.102
     - 2.014 / 2.114
     - 1.207 / 1.147
   * - ``ahb_*``, ``irq``, ``rst_fabric_n``
     - typ
     - 0.813 / 0.812
     - 0.078 / 0.078
     - 1.217 / 1.278
     - 0.751 / 0.713
   * - ``ahb_*``, ``irq``, ``rst_fabric_n``
     - fast
     - 0.509 / 0.508
     - 0.060 / 0.060
     - 0.772 / 0.810
     - 0.495 / 0.470
   * - ``dba_*``
     - slow
     - 0.364 / 0.364
     - 1.886 / 1.886
     - 4.431 / 4.652
     - 3.575 / 3.397
   * - ``dba_*``
     - typ
     - 0.211 / 0.211
     - 1.170 / 1.170
     - 2.675 / 2.808
     - 2.177 / 2.068
   * - ``dba_*``
     - fast
     - 0.114 / 0.114
     - 0.761 / 0.761
     - 1.686 / 1.770
     - 1.407 / 1.337
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - slow
     - -0.044 / -0.044
     - 1.725 / 1.725
     - 5.648 / 5.925
     - 4.567 / 4.339
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - typ
     - -0.111 / -0.111
     - 1.099 / 1.099
     - 3.373 / 3.542
     - 2.728 / 2.591
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - fast
     - -0.159 / -0.159
     - 0.736 / 0.736
     - 2.101 / 2.206
     - 1.734 / 1.648
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - slow
     - 0.646 / 0.646
     - -0.319 / -0.319
     - 2.657 / 2.790
     - 2.467 / 2.343
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - typ
     - 0.351 / 0.351
     - -0.139 / -0.139
     - 1.581 / 1.660
     - 1.446 / 1.374
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - fast
     - 0.172 / 0.172
     - -0.048 / -0.048
     - 0.974 / 1.023
     - 0.911 / 0.866
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - slow
     - -0.177 / -0.177
     - 0.502 / 0.502
     - 4.478 / 4.700
     - 4.234 / 4.024
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - typ
     - -0.138 / -0.138
     - 0.341 / 0.341
     - 2.686 / 2.818
     - 2.516 / 2.391
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - fast
     - -0.114 / -0.114
     - 0.241 / 0.241
     - 1.671 / 1.753
     - 1.594 / 1.514
   * - ``tm_*``
     - slow
     - -0.004 / -0.004
     - 1.880 / 1.880
     - 3.622 / 3.801
     - 3.600 / 3.420
   * - ``tm_*``
     - typ
     - -0.023 / -0.023
     - 1.179 / 1.179
     - 2.250 / 2.361
     - 2.238 / 2.126
   * - ``tm_*``
     - fast
     - -0.036 / -0.036
     - 0.783 / 0.783
     - 1.488 / 1.561
     - 1.486 / 1.411
   * - ``xgmii_*``
     - slow
     - 
     - 
     - 2.471 / 2.594
     - 2.149 / 2.042
   * - ``xgmii_*``
     - typ
     - 
     - 
     - 1.494 / 1.568
     - 1.324 / 1.258
   * - ``xgmii_*``
     - fast
     - 
     - 
     - 0.953 / 1.000
     - 0.863 / 0.820
