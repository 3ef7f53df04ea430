# Fingerprint of the release 1.1 base layout, written by scripts/base_fingerprint.py; do not edit.
commit bba868db8881a48342263cdde4fccdfb9d41869e
instances 241035 ee1b8942bbe45225d8a3e601853c12437fc8610d4a0d76c32d3e1e799d42bd51
master RM_IHPSG13_1P_256x16_c2_bm_bist 1
master RM_IHPSG13_1P_256x32_c2_bm_bist 1
master RM_IHPSG13_1P_256x64_c2_bm_bist 8
master RM_IHPSG13_1P_64x64_c2_bm_bist 2
master sg13g2_a21o_1 500
master sg13g2_a21o_2 13
master sg13g2_a21oi_1 1161
master sg13g2_a21oi_2 24
master sg13g2_a221oi_1 945
master sg13g2_a22oi_1 14273
master sg13g2_and2_1 508
master sg13g2_and2_2 34
master sg13g2_and3_1 52
master sg13g2_and3_2 71
master sg13g2_and4_1 255
master sg13g2_and4_2 6
master sg13g2_antennanp 30
master sg13g2_buf_1 14426
master sg13g2_buf_16 257
master sg13g2_buf_2 1536
master sg13g2_buf_4 1569
master sg13g2_buf_8 1945
master sg13g2_dlygate4sd1_1 640
master sg13g2_dlygate4sd2_1 546
master sg13g2_dlygate4sd3_1 1087
master sg13g2_fill_1 25137
master sg13g2_fill_2 25776
master sg13g2_fill_4 20379
master sg13g2_fill_8 80275
master sg13g2_inv_1 15600
master sg13g2_inv_16 4
master sg13g2_inv_2 534
master sg13g2_inv_4 258
master sg13g2_inv_8 69
master sg13g2_mux2_1 26
master sg13g2_mux2_2 4
master sg13g2_nand2_1 2929
master sg13g2_nand2_2 100
master sg13g2_nand2b_1 504
master sg13g2_nand2b_2 15
master sg13g2_nand3_1 635
master sg13g2_nand3b_1 75
master sg13g2_nand4_1 968
master sg13g2_nor2_1 1382
master sg13g2_nor2_2 77
master sg13g2_nor2b_1 654
master sg13g2_nor2b_2 52
master sg13g2_nor3_1 368
master sg13g2_nor3_2 10
master sg13g2_nor4_1 182
master sg13g2_nor4_2 2
master sg13g2_o21ai_1 2436
master sg13g2_or2_1 553
master sg13g2_or2_2 25
master sg13g2_or3_1 30
master sg13g2_or3_2 8
master sg13g2_or4_1 17
master sg13g2_or4_2 3
master sg13g2_sdfrbpq_1 17227
master sg13g2_sdfrbpq_2 264
master sg13g2_slgcp_1 105
master sg13g2_tiehi 705
master sg13g2_tielo 1612
master sg13g2_xnor2_1 1438
master sg13g2_xor2_1 707
layer 1/0 Activ.drawing 569a205e2a65a940f73357973519881730f1bccc7ebb9658dbe6713407baf333
layer 1/22 Activ.filler 3f32046bd0b3e1930d5fa58e80f7855162a1420efaa24a37de18134a7ecc7ad4
layer 5/0 GatPoly.drawing d23614a8c2064511486e302b9f50174ed6099bf05210b3ec76774db15abb5290
layer 6/0 Cont.drawing a589e0f6c0df3fbb10fef478e7b63439f76a9965dd7a5b20d32a38083ae8b6bb
layer 14/0 pSD.drawing 5568e7ec4c864903b2245e5186840ebc1c779d9c8870bb040588e4a5a22e955f
layer 16/0 DigiBnd.drawing 5c25a44bfd566e4b57c74c9faaf55da1567a650031af4b405b75ce524d578cd5
layer 25/0 SRAM.drawing b6fa97a179a10e5bf0bb53b408696a1717d6880b2694b21c0d1ece56ba8f0fa9
layer 31/0 NWell.drawing c2348058eeea2e792ad08e4b37ce36192d50ed14662627d56322830e65f6aa28
layer 63/0 TEXT.drawing d370e7a7ea27482f8c1e52ed680843984e1df1374364103c4896831aa8738039
layer 99/31 Recog.diode c4df5a79f0a7070d1bf8682a31363a568603ddf58214cf672d99bfb0f77dfea8
layer 125/0 TopVia1.drawing 6458c3992042bcb97a5f9700d127fdd81b60a4269deff7385dce6dde6653fa44
layer 126/0 TopMetal1.drawing 1fe960e8f0ad8347e3a2e956449b4950ccddba3437a9ea14f8b8ed0f269bb24f
layer 133/0 TopVia2.drawing e93f53199e0f1bab324a4cb492db8045aff9ff258483a8f28019316f2785cf0c
layer 134/0 TopMetal2.drawing 9a11fce1304577db87a0e0ac187432865150a36ee9c245966e59401240e39133
layer 134/2 TopMetal2.pin ff66226f91cd7f609cd853d5af543b1138c5870b24035cd661ebcd9a8a9d70d0
layer 134/25 TopMetal2.text 8746aef5e1e6a9a2fa6eb36d3c41d4ce5e0b7e97c393fd59dd7500fef324e36e
layer 189/0 prBoundary.drawing ce064957767b4a0c8bd7848f507032d8961d36867c0770bc1790137e796bd749
layer 189/4 prBoundary.boundary acd0df55a847d9f9d1549f52a4ef76dee163ca59c22b265e57154ff3989d7491
