# Fingerprint of the base layout for metal-only ECOs, written by scripts/base_fingerprint.py; do not edit.
commit 026e9e25741e1bbf2552be29eef0ab7e9f8e7e05
instances 215602 deeaf4a09b285337e1bf8cd3db914feb73ffbdcb46a8da78b6bc6854fc91497e
master RM_IHPSG13_1P_256x16_c2_bm_bist 1
master RM_IHPSG13_1P_256x32_c2_bm_bist 1
master RM_IHPSG13_1P_256x64_c2_bm_bist 8
master RM_IHPSG13_1P_64x64_c2_bm_bist 2
master sg13g2_a21o_1 339
master sg13g2_a21o_2 11
master sg13g2_a21oi_1 1018
master sg13g2_a21oi_2 30
master sg13g2_a221oi_1 805
master sg13g2_a22oi_1 9592
master sg13g2_and2_1 403
master sg13g2_and2_2 42
master sg13g2_and3_1 81
master sg13g2_and3_2 63
master sg13g2_and4_1 262
master sg13g2_and4_2 18
master sg13g2_antennanp 81
master sg13g2_buf_1 11242
master sg13g2_buf_16 425
master sg13g2_buf_2 1557
master sg13g2_buf_4 1597
master sg13g2_buf_8 1963
master sg13g2_dlygate4sd1_1 116
master sg13g2_dlygate4sd2_1 230
master sg13g2_dlygate4sd3_1 1409
master sg13g2_fill_1 20655
master sg13g2_fill_2 22034
master sg13g2_fill_4 17022
master sg13g2_fill_8 80889
master sg13g2_inv_1 9854
master sg13g2_inv_16 10
master sg13g2_inv_2 692
master sg13g2_inv_4 347
master sg13g2_inv_8 102
master sg13g2_mux2_1 13
master sg13g2_mux2_2 4
master sg13g2_nand2_1 2973
master sg13g2_nand2_2 122
master sg13g2_nand2b_1 446
master sg13g2_nand2b_2 20
master sg13g2_nand3_1 664
master sg13g2_nand3b_1 48
master sg13g2_nand4_1 883
master sg13g2_nor2_1 1400
master sg13g2_nor2_2 74
master sg13g2_nor2b_1 706
master sg13g2_nor2b_2 76
master sg13g2_nor3_1 322
master sg13g2_nor3_2 9
master sg13g2_nor4_1 160
master sg13g2_o21ai_1 2524
master sg13g2_or2_1 570
master sg13g2_or2_2 22
master sg13g2_or3_1 25
master sg13g2_or3_2 7
master sg13g2_or4_1 18
master sg13g2_or4_2 1
master sg13g2_sdfrbpq_1 16627
master sg13g2_sdfrbpq_2 396
master sg13g2_slgcp_1 115
master sg13g2_tiehi 701
master sg13g2_tielo 1654
master sg13g2_xnor2_1 1458
master sg13g2_xor2_1 663
layer 1/0 Activ.drawing 58ea882cf0b0d9390dc170ac16ad9eacc643003dccbe0d04eb689de4ac986b32
layer 1/22 Activ.filler 17e7bce56d0d0909fb062731bdd7a937748786b9277ca732818b1295de491690
layer 5/0 GatPoly.drawing 4a70326e067394533c876f3977824e39a5004fc8d2db7f1784431092834a87d1
layer 6/0 Cont.drawing 6db783c869ba73b90ad107eab8950b4f319fe187d350f4dec45ebf420f3347ed
layer 14/0 pSD.drawing fc489fd8e293df0020540d19b2a2fcb509b436ccb03be6cba600c5357e6a349c
layer 16/0 DigiBnd.drawing 2b218797e0131ce94eb79370835b6f3a1285a47e5105c6b8679d24e2f70c1ced
layer 25/0 SRAM.drawing a4fbcf0c097fc64131e62c0ce80ec2347788a94079ce6f4ae624df8ea163df10
layer 31/0 NWell.drawing 57c1ba67cea69097642e8f9b9faabf11cc3836eb3164ff174bfd0a6831aba69d
layer 63/0 TEXT.drawing 531a597df84701dd60633377305eb6bf170855c894a2e14198437f0c92b03047
layer 99/31 Recog.diode 916ef6cc54be252ddb70ba24be074a5a22e7783f9083e5fc81efdb11071d6153
layer 125/0 TopVia1.drawing 03cc8b1315a422017bad23cabc8dc16f06fab708c1d38943d583d95d23c1caaf
layer 126/0 TopMetal1.drawing f2513a21a4f513f1e1a86597c8493567ded9cf559c792e9a5ef24a4078fc1ade
layer 133/0 TopVia2.drawing 1e2aaaf40713bd3635e5be1a4c06d020ad32e695e319d8d1379787818bb4fc9c
layer 134/0 TopMetal2.drawing d9bc76419004aab10af26b9346d6e1fce7db3fec5cfae2751064f3f8ecbb062b
layer 134/2 TopMetal2.pin 16ad4a7e21055cc514110762fbdf05d7ba066d4232d808f45dc9aeb72850350b
layer 134/25 TopMetal2.text 883e07162ceb8c7227274c3ff6ff3cf9bcd1411f39f1053fb0eecc632411a3ed
layer 189/0 prBoundary.drawing 0df4b0995e5e22a1b4f303d3bac0d624295a23b1fb4412e17cc00844d4d6f0f0
layer 189/4 prBoundary.boundary 8d105ea5c26b2741a5eb0b3ca841bfae8784643ef4f3b144ce69d554a5c00256
