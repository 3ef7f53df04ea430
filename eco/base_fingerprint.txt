# Fingerprint of the base layout for metal-only ECOs, written by scripts/base_fingerprint.py; do not edit.
commit 84fe565b98d0e79989e4dc7b20d911c3d03ede69
instances 214867 160400b39a0d9bb5f186830f6f91b1e5070ae756980a05155f4c86d7e381092a
master RM_IHPSG13_1P_256x16_c2_bm_bist 1
master RM_IHPSG13_1P_256x32_c2_bm_bist 1
master RM_IHPSG13_1P_256x64_c2_bm_bist 8
master RM_IHPSG13_1P_64x64_c2_bm_bist 2
master sg13g2_a21o_1 348
master sg13g2_a21o_2 14
master sg13g2_a21oi_1 1055
master sg13g2_a21oi_2 30
master sg13g2_a221oi_1 794
master sg13g2_a22oi_1 9598
master sg13g2_and2_1 431
master sg13g2_and2_2 57
master sg13g2_and3_1 74
master sg13g2_and3_2 65
master sg13g2_and4_1 268
master sg13g2_and4_2 17
master sg13g2_antennanp 95
master sg13g2_buf_1 12154
master sg13g2_buf_16 297
master sg13g2_buf_2 1273
master sg13g2_buf_4 1721
master sg13g2_buf_8 1820
master sg13g2_dlygate4sd1_1 138
master sg13g2_dlygate4sd2_1 295
master sg13g2_dlygate4sd3_1 1085
master sg13g2_fill_1 20223
master sg13g2_fill_2 21082
master sg13g2_fill_4 16152
master sg13g2_fill_8 82000
master sg13g2_inv_1 9858
master sg13g2_inv_16 14
master sg13g2_inv_2 498
master sg13g2_inv_4 318
master sg13g2_inv_8 113
master sg13g2_mux2_1 13
master sg13g2_mux2_2 4
master sg13g2_nand2_1 3058
master sg13g2_nand2_2 114
master sg13g2_nand2b_1 450
master sg13g2_nand2b_2 18
master sg13g2_nand3_1 659
master sg13g2_nand3b_1 46
master sg13g2_nand4_1 884
master sg13g2_nor2_1 1475
master sg13g2_nor2_2 90
master sg13g2_nor2b_1 721
master sg13g2_nor2b_2 61
master sg13g2_nor3_1 320
master sg13g2_nor3_2 7
master sg13g2_nor4_1 158
master sg13g2_nor4_2 2
master sg13g2_o21ai_1 2551
master sg13g2_or2_1 573
master sg13g2_or2_2 19
master sg13g2_or3_1 24
master sg13g2_or3_2 8
master sg13g2_or4_1 17
master sg13g2_or4_2 1
master sg13g2_sdfrbpq_1 16670
master sg13g2_sdfrbpq_2 360
master sg13g2_slgcp_1 115
master sg13g2_tiehi 701
master sg13g2_tielo 1728
master sg13g2_xnor2_1 1471
master sg13g2_xor2_1 650
layer 1/0 Activ.drawing 53fdbf738bdd049d71fba83f20232517a61f7bba4bebd8a0e285a42fe40dac38
layer 1/22 Activ.filler 17e7bce56d0d0909fb062731bdd7a937748786b9277ca732818b1295de491690
layer 5/0 GatPoly.drawing 1895c08279ee3df7af394540f5eee5b9932c6ec7b8271e19657046a398167c52
layer 6/0 Cont.drawing 7af990b73cd23f3bf7e72d0b940a98115d9d5e12d36bb00f04635112f91a2f28
layer 14/0 pSD.drawing a9d06b9f3f1ac8bdee9d18b2c8af8526533c6a30e523a40f1b1b1dc8199e3c95
layer 16/0 DigiBnd.drawing 2b218797e0131ce94eb79370835b6f3a1285a47e5105c6b8679d24e2f70c1ced
layer 25/0 SRAM.drawing a4fbcf0c097fc64131e62c0ce80ec2347788a94079ce6f4ae624df8ea163df10
layer 31/0 NWell.drawing 184652c473cd19c77d37e670e8784046a837dc3cd43f6c6c49badec27f92b9ea
layer 63/0 TEXT.drawing 1743225adbc8f7dc5e3ad0d0b4d6167282bb25e5ad35586804905d5eb17bb38d
layer 99/31 Recog.diode f7805150841cea7a0d19ac328594b04e3fcbf2e5f7adf83b428b5df408d34e66
layer 125/0 TopVia1.drawing 03cc8b1315a422017bad23cabc8dc16f06fab708c1d38943d583d95d23c1caaf
layer 126/0 TopMetal1.drawing f2513a21a4f513f1e1a86597c8493567ded9cf559c792e9a5ef24a4078fc1ade
layer 133/0 TopVia2.drawing 1e2aaaf40713bd3635e5be1a4c06d020ad32e695e319d8d1379787818bb4fc9c
layer 134/0 TopMetal2.drawing d9bc76419004aab10af26b9346d6e1fce7db3fec5cfae2751064f3f8ecbb062b
layer 134/2 TopMetal2.pin 16ad4a7e21055cc514110762fbdf05d7ba066d4232d808f45dc9aeb72850350b
layer 134/25 TopMetal2.text 883e07162ceb8c7227274c3ff6ff3cf9bcd1411f39f1053fb0eecc632411a3ed
layer 189/0 prBoundary.drawing 0df4b0995e5e22a1b4f303d3bac0d624295a23b1fb4412e17cc00844d4d6f0f0
layer 189/4 prBoundary.boundary e1fb60e9a365c81442989bd807b97f1195927389f5c7ca67ccb3ac9a25569743
