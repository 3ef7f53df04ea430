.. Written by make integration-tables LEVEL=dsf_rect from release 1.7's views (build 9fc083d) in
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
     - 0.814 / 0.809
     - 0.232 / 0.232
     - 1.554 / 1.631
     - 1.197 / 1.137
   * - ``ahb_*``, ``irq``, ``rst_fabric_n``
     - typ
     - 0.480 / 0.476
     - 0.154 / 0.154
     - 0.953 / 1.000
     - 0.750 / 0.712
   * - ``ahb_*``, ``irq``, ``rst_fabric_n``
     - fast
     - 0.308 / 0.305
     - 0.102 / 0.102
     - 0.621 / 0.651
     - 0.502 / 0.477
   * - ``dba_*``
     - slow
     - 0.717 / 0.716
     - 1.545 / 1.545
     - 3.858 / 4.051
     - 3.016 / 2.867
   * - ``dba_*``
     - typ
     - 0.403 / 0.402
     - 0.948 / 0.948
     - 2.335 / 2.452
     - 1.858 / 1.766
   * - ``dba_*``
     - fast
     - 0.225 / 0.224
     - 0.635 / 0.635
     - 1.484 / 1.559
     - 1.218 / 1.158
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - slow
     - 1.044 / 1.044
     - 0.921 / 0.921
     - 5.224 / 5.477
     - 3.858 / 3.665
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - typ
     - 0.465 / 0.465
     - 0.633 / 0.633
     - 3.112 / 3.266
     - 2.314 / 2.198
   * - ``scan_in``, ``scan_out`` (``clk_core``)
     - fast
     - 0.192 / 0.192
     - 0.463 / 0.463
     - 1.952 / 2.049
     - 1.471 / 1.397
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - slow
     - 0.656 / 0.656
     - -0.330 / -0.330
     - 2.571 / 2.700
     - 2.377 / 2.258
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - typ
     - 0.357 / 0.357
     - -0.146 / -0.146
     - 1.521 / 1.597
     - 1.384 / 1.315
   * - ``scan_in``, ``scan_out`` (``clk_fabric``)
     - fast
     - 0.177 / 0.177
     - -0.053 / -0.053
     - 0.934 / 0.981
     - 0.870 / 0.827
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - slow
     - -0.080 / -0.080
     - 0.399 / 0.399
     - 4.020 / 4.220
     - 3.942 / 3.747
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - typ
     - -0.057 / -0.057
     - 0.254 / 0.254
     - 2.388 / 2.506
     - 2.329 / 2.214
   * - ``scan_in``, ``scan_out`` (``clk_line``)
     - fast
     - -0.042 / -0.042
     - 0.161 / 0.161
     - 1.478 / 1.551
     - 1.455 / 1.382
   * - ``tm_*``
     - slow
     - -0.134 / -0.134
     - 1.544 / 1.544
     - 3.056 / 3.207
     - 3.016 / 2.866
   * - ``tm_*``
     - typ
     - -0.108 / -0.108
     - 0.966 / 0.966
     - 1.887 / 1.980
     - 1.865 / 1.772
   * - ``tm_*``
     - fast
     - -0.087 / -0.087
     - 0.655 / 0.655
     - 1.241 / 1.303
     - 1.229 / 1.167
   * - ``xgmii_*``
     - slow
     - 
     - 
     - 2.304 / 2.419
     - 1.841 / 1.749
   * - ``xgmii_*``
     - typ
     - 
     - 
     - 1.394 / 1.462
     - 1.142 / 1.085
   * - ``xgmii_*``
     - fast
     - 
     - 
     - 0.882 / 0.925
     - 0.747 / 0.710
