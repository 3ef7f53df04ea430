# Fingerprint of the base layout for metal-only ECOs, written by scripts/base_fingerprint.py; do not edit.
commit 11f5759e761da6f19e9342de07aa985e3088972b
instances 209934 e759b2402d308a7f038fbe8a15e2cf32cc4c846d8e6c4c20d3d46a3ecde7361e
master RM_IHPSG13_1P_256x16_c2_bm_bist 1
master RM_IHPSG13_1P_256x32_c2_bm_bist 1
master RM_IHPSG13_1P_256x64_c2_bm_bist 8
master RM_IHPSG13_1P_64x64_c2_bm_bist 2
master sg13g2_a21o_1 336
master sg13g2_a21o_2 14
master sg13g2_a21oi_1 1050
master sg13g2_a21oi_2 30
master sg13g2_a221oi_1 805
master sg13g2_a22oi_1 9590
master sg13g2_and2_1 411
master sg13g2_and2_2 50
master sg13g2_and3_1 74
master sg13g2_and3_2 58
master sg13g2_and4_1 268
master sg13g2_and4_2 11
master sg13g2_antennanp 107
master sg13g2_buf_1 11423
master sg13g2_buf_16 286
master sg13g2_buf_2 1515
master sg13g2_buf_4 1599
master sg13g2_buf_8 1828
master sg13g2_dlygate4sd1_1 198
master sg13g2_dlygate4sd2_1 253
master sg13g2_dlygate4sd3_1 1161
master sg13g2_fill_1 20803
master sg13g2_fill_2 21649
master sg13g2_fill_4 17214
master sg13g2_fill_8 75737
master sg13g2_inv_1 9459
master sg13g2_inv_16 5
master sg13g2_inv_2 676
master sg13g2_inv_4 260
master sg13g2_inv_8 56
master sg13g2_mux2_1 14
master sg13g2_mux2_2 3
master sg13g2_nand2_1 3043
master sg13g2_nand2_2 131
master sg13g2_nand2b_1 440
master sg13g2_nand2b_2 27
master sg13g2_nand3_1 669
master sg13g2_nand3b_1 47
master sg13g2_nand4_1 885
master sg13g2_nor2_1 1465
master sg13g2_nor2_2 95
master sg13g2_nor2b_1 701
master sg13g2_nor2b_2 77
master sg13g2_nor3_1 323
master sg13g2_nor3_2 8
master sg13g2_nor4_1 157
master sg13g2_nor4_2 3
master sg13g2_o21ai_1 2554
master sg13g2_or2_1 559
master sg13g2_or2_2 33
master sg13g2_or3_1 24
master sg13g2_or3_2 8
master sg13g2_or4_1 18
master sg13g2_or4_2 1
master sg13g2_sdfrbpq_1 16549
master sg13g2_sdfrbpq_2 481
master sg13g2_slgcp_1 115
master sg13g2_tiehi 701
master sg13g2_tielo 1741
master sg13g2_xnor2_1 1460
master sg13g2_xor2_1 664
layer 1/0 Activ.drawing 5cfe16417a109d2b76ed16a7768e6132d2a9157de97213fd15c9adc7df04408b
layer 1/22 Activ.filler b35f695c252d61b57627ed04a09aa3581fbf95e5192660d4dbdc78f1f3ee7606
layer 5/0 GatPoly.drawing 51e55223716d34843707b08d8dd60db7b631db3a7b287616f446b71d031f36a3
layer 6/0 Cont.drawing 9fe000173e33ccd97aea1035fed0b5b59f72232ab91ef8f9fa86320704db8d8b
layer 14/0 pSD.drawing f91c3ecaea128433fd7b0f0511cbce786bef30db23254bd4e6f9b9b4b94fa79d
layer 16/0 DigiBnd.drawing bbe678f18aaa1d85ae2320ff289c99fa89eb6548a77d3e32808f171281ffe6fe
layer 25/0 SRAM.drawing 649245940f74c01a1bf8bcca953cf94e9412645d9c7514236378325120de9cbf
layer 31/0 NWell.drawing d927809a63ff0c23b1adb5b138dda98dd4f97130a5114719a0b42a8c4366200d
layer 63/0 TEXT.drawing 521e973d8e942b3b6a4502901cc1e9cbf788d747d140ee7f300e55ca4d236e88
layer 99/31 Recog.diode f8c2b8edab5b8af579c1be1b5ecb9d4d8b1eaafd08451ac7d975db06c2942459
layer 125/0 TopVia1.drawing 803ee2db4aafbe6ffaf0d779deb22e256dc24448a386307bed682f1e9d26ed06
layer 126/0 TopMetal1.drawing 77276f977ba8a0f9e2c2c7696b59754cdafe41306e5ebea9fecb2b5954ad4271
layer 133/0 TopVia2.drawing 7fa0a88e2c1ae036579692eda817c73244e1beb4966c6b33b61a223f3793b5b3
layer 134/0 TopMetal2.drawing 623cf9d06ce51e2cf65c45dcc1720e3dfaf813417624755937f698dcf9b2d3aa
layer 134/2 TopMetal2.pin 53176760d8bc1352ce12085f15f04ac9b760493b80e45d606f1335a460a95c75
layer 134/25 TopMetal2.text 1b1abee5fc6d1380efa80c407eface549fb9c5372ffe77fb6123ff250877ad3f
layer 189/0 prBoundary.drawing 6a70d2de169bfea6734777be4f9184a1eeee430333b6bcabf72c488801cb869d
layer 189/4 prBoundary.boundary 0e3e33de38a9b8a97abc1a88d21728beddb3c23ac10257f58a1924484f0e4aac
