# Fingerprint of the base layout for metal-only ECOs, written by scripts/base_fingerprint.py; do not edit.
commit 478ce59f8f992374b25a37b931e28fe08ee8919d
instances 215482 dda7e0907897e881cb66a188f8fbeeb11c2d550c60f31d7f842d2ef1e833f539
master RM_IHPSG13_1P_256x16_c2_bm_bist 1
master RM_IHPSG13_1P_256x32_c2_bm_bist 1
master RM_IHPSG13_1P_256x64_c2_bm_bist 8
master RM_IHPSG13_1P_64x64_c2_bm_bist 2
master sg13g2_a21o_1 331
master sg13g2_a21o_2 9
master sg13g2_a21oi_1 937
master sg13g2_a21oi_2 8
master sg13g2_a221oi_1 879
master sg13g2_a22oi_1 9679
master sg13g2_and2_1 499
master sg13g2_and2_2 32
master sg13g2_and3_1 52
master sg13g2_and3_2 47
master sg13g2_and4_1 412
master sg13g2_and4_2 3
master sg13g2_antennanp 28
master sg13g2_buf_1 12340
master sg13g2_buf_16 441
master sg13g2_buf_2 1575
master sg13g2_buf_4 1576
master sg13g2_buf_8 1923
master sg13g2_dlygate4sd1_1 169
master sg13g2_dlygate4sd2_1 309
master sg13g2_dlygate4sd3_1 2083
master sg13g2_fill_1 20992
master sg13g2_fill_2 22086
master sg13g2_fill_4 17012
master sg13g2_fill_8 80157
master sg13g2_inv_1 8644
master sg13g2_inv_16 2
master sg13g2_inv_2 555
master sg13g2_inv_4 202
master sg13g2_inv_8 24
master sg13g2_mux2_1 27
master sg13g2_mux2_2 4
master sg13g2_nand2_1 3105
master sg13g2_nand2_2 73
master sg13g2_nand2b_1 380
master sg13g2_nand2b_2 7
master sg13g2_nand3_1 638
master sg13g2_nand3b_1 56
master sg13g2_nand4_1 811
master sg13g2_nor2_1 1473
master sg13g2_nor2_2 51
master sg13g2_nor2b_1 708
master sg13g2_nor2b_2 35
master sg13g2_nor3_1 306
master sg13g2_nor3_2 3
master sg13g2_nor4_1 164
master sg13g2_nor4_2 1
master sg13g2_o21ai_1 2370
master sg13g2_or2_1 564
master sg13g2_or2_2 13
master sg13g2_or3_1 51
master sg13g2_or3_2 6
master sg13g2_or4_1 12
master sg13g2_or4_2 1
master sg13g2_sdfrbpq_1 16809
master sg13g2_sdfrbpq_2 225
master sg13g2_slgcp_1 115
master sg13g2_tiehi 701
master sg13g2_tielo 1627
master sg13g2_xnor2_1 1460
master sg13g2_xor2_1 668
layer 1/0 Activ.drawing c9889d7bc1c9acdcd51a8f0022f24e9b28538ec1e9d18c37ca07093a728be7e3
layer 1/22 Activ.filler f196fc8ccf61116866c8d60aa804b3d30b7e3680902f7fa42d359365bc5ec25d
layer 5/0 GatPoly.drawing e16d4726657e61f2bf210d228850651fedb5888bd9f48218f4843dad525621a1
layer 6/0 Cont.drawing 8f7b66f0321895ffb0bb48307d585ea7d16a52f111a6ade29c8d38e8fae9b5b9
layer 14/0 pSD.drawing 35e6734e1710858572f0a7782fcc99d43851ae42c3fbb6e90e6c6029d89b4c39
layer 16/0 DigiBnd.drawing 2b218797e0131ce94eb79370835b6f3a1285a47e5105c6b8679d24e2f70c1ced
layer 25/0 SRAM.drawing a4fbcf0c097fc64131e62c0ce80ec2347788a94079ce6f4ae624df8ea163df10
layer 31/0 NWell.drawing 0d734e98093ed95ce6b5319e6968afdcd411a4936099fc752b76be92a502577b
layer 63/0 TEXT.drawing 62ebaef73b416064ca219dd7450ee1d9aeda3a911b30a09e490b266c6117007e
layer 99/31 Recog.diode 8ad715f83c5f96fa2c4900174f0a9294f05d207b14417c24b5b0e4e20cffdfac
layer 125/0 TopVia1.drawing 03cc8b1315a422017bad23cabc8dc16f06fab708c1d38943d583d95d23c1caaf
layer 126/0 TopMetal1.drawing f2513a21a4f513f1e1a86597c8493567ded9cf559c792e9a5ef24a4078fc1ade
layer 133/0 TopVia2.drawing 1e2aaaf40713bd3635e5be1a4c06d020ad32e695e319d8d1379787818bb4fc9c
layer 134/0 TopMetal2.drawing d9bc76419004aab10af26b9346d6e1fce7db3fec5cfae2751064f3f8ecbb062b
layer 134/2 TopMetal2.pin 16ad4a7e21055cc514110762fbdf05d7ba066d4232d808f45dc9aeb72850350b
layer 134/25 TopMetal2.text 883e07162ceb8c7227274c3ff6ff3cf9bcd1411f39f1053fb0eecc632411a3ed
layer 189/0 prBoundary.drawing 0df4b0995e5e22a1b4f303d3bac0d624295a23b1fb4412e17cc00844d4d6f0f0
layer 189/4 prBoundary.boundary f7436b8ed7c67bc7b8cfa9f2e2749a1dd70e6cc1ce5bbe6f1ff212849d24bf46
