.. Written by make integration-tables LEVEL=dsf_rect from release 1.6's views (build 11f5759) in
   build/dsf_rect/views and the sign-off run in build/signoff/dsf_rect. It must not be edited by hand.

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
     - 1.182 / 1.174
     - 0.163 / 0.163
     - 1.917 / 2.012
     - 1.274 / 1.210
   * - ``ahb_*``, ``irq``, ``rst_fabric_n``
     - typ
     - 0.705 / 0.698
     - 0.106 / 0.106
     - 1.155 / 1.213
     - 0.796 / 0.756
   * - ``ahb_*``, ``irq``, ``rst_fabric_n``
     - fast
     - 0.433 / 0.427
     - 0.082 / 0.082
     - 0.732 / 0.768
     - 0.532 / 0.506
   * - ``dba_*``
     - slow
     - 1.168 / 1.167
     - 1.484 / 1.484
     - 3.850 / 4.042
     - 2.781 / 2.644
   * - ``dba_*``
     - typ
     - 0.669 / 0.668
     - 0.953 / 0.953
     - 2.356 / 2.473
     - 1.746 / 1.659
   * - ``dba_*``
     - fast
     - 0.425 / 0.424
     - 0.649 / 0.649
     - 1.502 / 1.576
     - 1.155 / 1.097
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - slow
     - 0.770 / 0.770
     - 0.768 / 0.768
     - 5.102 / 5.351
     - 4.155 / 3.947
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - typ
     - 0.340 / 0.340
     - 0.533 / 0.533
     - 3.060 / 3.212
     - 2.462 / 2.339
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - fast
     - 0.099 / 0.099
     - 0.384 / 0.384
     - 1.905 / 1.999
     - 1.549 / 1.472
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - slow
     - 0.544 / 0.544
     - -0.225 / -0.225
     - 2.508 / 2.633
     - 2.334 / 2.217
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - typ
     - 0.287 / 0.287
     - -0.082 / -0.082
     - 1.494 / 1.569
     - 1.369 / 1.300
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - fast
     - 0.133 / 0.133
     - -0.011 / -0.011
     - 0.928 / 0.974
     - 0.869 / 0.825
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - slow
     - -0.107 / -0.107
     - 0.410 / 0.410
     - 4.012 / 4.211
     - 4.005 / 3.807
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - typ
     - -0.086 / -0.086
     - 0.275 / 0.275
     - 2.382 / 2.501
     - 2.369 / 2.251
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - fast
     - -0.073 / -0.073
     - 0.189 / 0.189
     - 1.474 / 1.547
     - 1.471 / 1.398
   * - ``tm_*``
     - slow
     - 0.224 / 0.224
     - 1.601 / 1.601
     - 3.326 / 3.488
     - 3.315 / 3.149
   * - ``tm_*``
     - typ
     - 0.102 / 0.102
     - 0.984 / 0.984
     - 2.054 / 2.154
     - 2.051 / 1.948
   * - ``tm_*``
     - fast
     - 0.037 / 0.037
     - 0.639 / 0.639
     - 1.345 / 1.410
     - 1.341 / 1.274
   * - ``xgmii_*``
     - slow
     - 
     - 
     - 2.110 / 2.214
     - 1.944 / 1.847
   * - ``xgmii_*``
     - typ
     - 
     - 
     - 1.303 / 1.367
     - 1.198 / 1.139
   * - ``xgmii_*``
     - fast
     - 
     - 
     - 0.846 / 0.888
     - 0.778 / 0.739
