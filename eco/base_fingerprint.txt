# Fingerprint of the release 1.1 base layout, written by scripts/base_fingerprint.py; do not edit.
commit e999097dcb211aeda14d97f7fa27c677178c267c
instances 242422 ef49610f87d760fc1ea287f718165ec82ca53de0fa979dfa794224c8f2564a73
master RM_IHPSG13_1P_256x16_c2_bm_bist 1
master RM_IHPSG13_1P_256x32_c2_bm_bist 1
master RM_IHPSG13_1P_256x64_c2_bm_bist 8
master RM_IHPSG13_1P_64x64_c2_bm_bist 2
master sg13g2_a21o_1 497
master sg13g2_a21o_2 15
master sg13g2_a21oi_1 1157
master sg13g2_a21oi_2 16
master sg13g2_a221oi_1 943
master sg13g2_a22oi_1 14273
master sg13g2_and2_1 479
master sg13g2_and2_2 39
master sg13g2_and3_1 64
master sg13g2_and3_2 60
master sg13g2_and4_1 239
master sg13g2_and4_2 1
master sg13g2_antennanp 40
master sg13g2_buf_1 15380
master sg13g2_buf_16 147
master sg13g2_buf_2 1498
master sg13g2_buf_4 1327
master sg13g2_buf_8 489
master sg13g2_dlygate4sd1_1 735
master sg13g2_dlygate4sd2_1 543
master sg13g2_dlygate4sd3_1 1396
master sg13g2_fill_1 24722
master sg13g2_fill_2 26237
master sg13g2_fill_4 20544
master sg13g2_fill_8 79499
master sg13g2_inv_1 15798
master sg13g2_inv_16 220
master sg13g2_inv_2 772
master sg13g2_inv_4 940
master sg13g2_inv_8 1263
master sg13g2_mux2_1 30
master sg13g2_mux2_2 4
master sg13g2_nand2_1 2912
master sg13g2_nand2_2 108
master sg13g2_nand2b_1 507
master sg13g2_nand2b_2 7
master sg13g2_nand3_1 634
master sg13g2_nand3b_1 76
master sg13g2_nand4_1 958
master sg13g2_nor2_1 1379
master sg13g2_nor2_2 61
master sg13g2_nor2b_1 644
master sg13g2_nor2b_2 81
master sg13g2_nor3_1 376
master sg13g2_nor3_2 4
master sg13g2_nor4_1 182
master sg13g2_nor4_2 2
master sg13g2_o21ai_1 2423
master sg13g2_or2_1 558
master sg13g2_or2_2 22
master sg13g2_or3_1 31
master sg13g2_or3_2 7
master sg13g2_or4_1 16
master sg13g2_or4_2 3
master sg13g2_sdfrbpq_1 17166
master sg13g2_sdfrbpq_2 333
master sg13g2_slgcp_1 105
master sg13g2_tiehi 705
master sg13g2_tielo 1594
master sg13g2_xnor2_1 1440
master sg13g2_xor2_1 709
layer 1/0 Activ.drawing 9db04c9557d1b9054c7e581ce49f4095f769b3070ca6679953a0fd9a3da9d626
layer 1/22 Activ.filler 3f32046bd0b3e1930d5fa58e80f7855162a1420efaa24a37de18134a7ecc7ad4
layer 5/0 GatPoly.drawing 15ff2a495d66ab2be32c32081496961372a80590915a8d3762d6fdb1db5e0975
layer 6/0 Cont.drawing 982774110d6bbdef73c6b9753894dd0cf5b09738e1d0005187bd22ad4661b8aa
layer 14/0 pSD.drawing 5fcbeceb389b0bfec00bb8fb2ee0222724057a376c659bf317c7b2dff4d7486c
layer 16/0 DigiBnd.drawing 5c25a44bfd566e4b57c74c9faaf55da1567a650031af4b405b75ce524d578cd5
layer 25/0 SRAM.drawing b6fa97a179a10e5bf0bb53b408696a1717d6880b2694b21c0d1ece56ba8f0fa9
layer 31/0 NWell.drawing fc57abdb2c97f56c75b52cd4225a83ca3e2074ba9b0aa2ac28d8865d9b3fcf32
layer 63/0 TEXT.drawing dc83a0d0fb900e66a89e42d5f2ef33d209e8987c44bf992e72210475a568b069
layer 99/31 Recog.diode 187ba27e827a2b7b15212480489529414d2ffc2b1ca643b89e113d7ba29ea1b4
layer 125/0 TopVia1.drawing 6458c3992042bcb97a5f9700d127fdd81b60a4269deff7385dce6dde6653fa44
layer 126/0 TopMetal1.drawing 1fe960e8f0ad8347e3a2e956449b4950ccddba3437a9ea14f8b8ed0f269bb24f
layer 133/0 TopVia2.drawing e93f53199e0f1bab324a4cb492db8045aff9ff258483a8f28019316f2785cf0c
layer 134/0 TopMetal2.drawing 9a11fce1304577db87a0e0ac187432865150a36ee9c245966e59401240e39133
layer 134/2 TopMetal2.pin ff66226f91cd7f609cd853d5af543b1138c5870b24035cd661ebcd9a8a9d70d0
layer 134/25 TopMetal2.text 8746aef5e1e6a9a2fa6eb36d3c41d4ce5e0b7e97c393fd59dd7500fef324e36e
layer 189/0 prBoundary.drawing ce064957767b4a0c8bd7848f507032d8961d36867c0770bc1790137e796bd749
layer 189/4 prBoundary.boundary 21dff2efba096ed60c5637e86d4ce680bf997a8ba97a833d5d73e645b3d745f5
