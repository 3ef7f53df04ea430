# Fingerprint of the base layout for metal-only ECOs, written by scripts/base_fingerprint.py; do not edit.
commit 9fc083dde9cad8baa3ad27042330eeccd93e7d7e
instances 210090 12eb32ee964b33c09aff0a2688751028727f1242d9d567ccfea4cf38982f0ffc
master RM_IHPSG13_1P_256x16_c2_bm_bist 1
master RM_IHPSG13_1P_256x32_c2_bm_bist 1
master RM_IHPSG13_1P_256x64_c2_bm_bist 8
master RM_IHPSG13_1P_64x64_c2_bm_bist 2
master sg13g2_a21o_1 323
master sg13g2_a21o_2 11
master sg13g2_a21oi_1 1059
master sg13g2_a21oi_2 16
master sg13g2_a221oi_1 813
master sg13g2_a22oi_1 9607
master sg13g2_and2_1 392
master sg13g2_and2_2 34
master sg13g2_and3_1 80
master sg13g2_and3_2 78
master sg13g2_and4_1 254
master sg13g2_and4_2 5
master sg13g2_antennanp 103
master sg13g2_buf_1 11682
master sg13g2_buf_16 278
master sg13g2_buf_2 1237
master sg13g2_buf_4 1209
master sg13g2_buf_8 1982
master sg13g2_dlygate4sd1_1 209
master sg13g2_dlygate4sd2_1 271
master sg13g2_dlygate4sd3_1 631
master sg13g2_fill_1 20970
master sg13g2_fill_2 21712
master sg13g2_fill_4 16809
master sg13g2_fill_8 76775
master sg13g2_inv_1 9772
master sg13g2_inv_16 2
master sg13g2_inv_2 547
master sg13g2_inv_4 207
master sg13g2_inv_8 38
master sg13g2_mux2_1 23
master sg13g2_mux2_2 4
master sg13g2_nand2_1 3127
master sg13g2_nand2_2 105
master sg13g2_nand2b_1 497
master sg13g2_nand2b_2 11
master sg13g2_nand3_1 759
master sg13g2_nand3b_1 51
master sg13g2_nand4_1 880
master sg13g2_nor2_1 1466
master sg13g2_nor2_2 54
master sg13g2_nor2b_1 661
master sg13g2_nor2b_2 64
master sg13g2_nor3_1 291
master sg13g2_nor3_2 10
master sg13g2_nor4_1 165
master sg13g2_nor4_2 2
master sg13g2_o21ai_1 2490
master sg13g2_or2_1 559
master sg13g2_or2_2 25
master sg13g2_or3_1 29
master sg13g2_or3_2 3
master sg13g2_or4_1 19
master sg13g2_or4_2 1
master sg13g2_sdfrbpq_1 16711
master sg13g2_sdfrbpq_2 323
master sg13g2_slgcp_1 115
master sg13g2_tiehi 701
master sg13g2_tielo 1737
master sg13g2_xnor2_1 1429
master sg13g2_xor2_1 660
layer 1/0 Activ.drawing 3fd51d57a008006eb6bf890b0793d3e20a4ce57ce70601524a5d87a448d2799f
layer 1/22 Activ.filler 51ea217ada5e8d247c39053aa1f7a29962993486c1e8e72d2eae16a3888d8716
layer 5/0 GatPoly.drawing 233d24e79557ee37f93ef926582c1ea25d3394f216a977f9e83ce51293118235
layer 6/0 Cont.drawing 25ed7dc51819587b6c765a49b95c36161aa33b7dde45fc30b1d14f99bc915a04
layer 14/0 pSD.drawing 7cb578b4e7b68568923c48eb2f1cfd95b78d8e9afd2f0b70505ae39b2876cec4
layer 16/0 DigiBnd.drawing bbe678f18aaa1d85ae2320ff289c99fa89eb6548a77d3e32808f171281ffe6fe
layer 25/0 SRAM.drawing 649245940f74c01a1bf8bcca953cf94e9412645d9c7514236378325120de9cbf
layer 31/0 NWell.drawing b31aba38eb7f76b4ce370fc8c32f4c7c4ebd8ecb1c39de405d6b1f1b284727d7
layer 63/0 TEXT.drawing 1286bd0b0b1e3f92ed8e9bf8d3f696188a5ae5d2b2128f7f1ae14f783f18356d
layer 99/31 Recog.diode 280a73673187f6b8e3b064b561ed3dee00669376192ded0becb99155058e273a
layer 125/0 TopVia1.drawing 803ee2db4aafbe6ffaf0d779deb22e256dc24448a386307bed682f1e9d26ed06
layer 126/0 TopMetal1.drawing 77276f977ba8a0f9e2c2c7696b59754cdafe41306e5ebea9fecb2b5954ad4271
layer 133/0 TopVia2.drawing 7fa0a88e2c1ae036579692eda817c73244e1beb4966c6b33b61a223f3793b5b3
layer 134/0 TopMetal2.drawing 623cf9d06ce51e2cf65c45dcc1720e3dfaf813417624755937f698dcf9b2d3aa
layer 134/2 TopMetal2.pin 53176760d8bc1352ce12085f15f04ac9b760493b80e45d606f1335a460a95c75
layer 134/25 TopMetal2.text 1b1abee5fc6d1380efa80c407eface549fb9c5372ffe77fb6123ff250877ad3f
layer 189/0 prBoundary.drawing 6a70d2de169bfea6734777be4f9184a1eeee430333b6bcabf72c488801cb869d
layer 189/4 prBoundary.boundary a000d24ed28dfc3bc4570bb477bd8cd3dd961c6c84b1ec77c899db8d423cee79
