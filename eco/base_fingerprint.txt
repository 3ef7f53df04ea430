# Fingerprint of the base layout for metal-only ECOs, written by scripts/base_fingerprint.py; do not edit.
commit 28c60e9b24e9846a7b97b3cd52fd32af94e6b9ca
instances 216861 b91140ee1429fcf54c51d8e745bcd60542c5a405f03f2013a662b2708b533cf1
master RM_IHPSG13_1P_256x16_c2_bm_bist 1
master RM_IHPSG13_1P_256x32_c2_bm_bist 1
master RM_IHPSG13_1P_256x64_c2_bm_bist 8
master RM_IHPSG13_1P_64x64_c2_bm_bist 2
master sg13g2_a21o_1 312
master sg13g2_a21o_2 16
master sg13g2_a21oi_1 948
master sg13g2_a21oi_2 13
master sg13g2_a221oi_1 840
master sg13g2_a22oi_1 9901
master sg13g2_and2_1 453
master sg13g2_and2_2 54
master sg13g2_and3_1 38
master sg13g2_and3_2 51
master sg13g2_and4_1 330
master sg13g2_and4_2 46
master sg13g2_antennanp 30
master sg13g2_buf_1 12331
master sg13g2_buf_16 407
master sg13g2_buf_2 1258
master sg13g2_buf_4 1178
master sg13g2_buf_8 2317
master sg13g2_dlygate4sd1_1 153
master sg13g2_dlygate4sd2_1 291
master sg13g2_dlygate4sd3_1 1141
master sg13g2_fill_1 21990
master sg13g2_fill_2 22634
master sg13g2_fill_4 17628
master sg13g2_fill_8 77245
master sg13g2_inv_1 10508
master sg13g2_inv_16 1
master sg13g2_inv_2 617
master sg13g2_inv_4 317
master sg13g2_inv_8 46
master sg13g2_mux2_1 20
master sg13g2_mux2_2 4
master sg13g2_nand2_1 3238
master sg13g2_nand2_2 113
master sg13g2_nand2b_1 469
master sg13g2_nand2b_2 13
master sg13g2_nand3_1 782
master sg13g2_nand3b_1 64
master sg13g2_nand4_1 794
master sg13g2_nor2_1 1433
master sg13g2_nor2_2 84
master sg13g2_nor2b_1 682
master sg13g2_nor2b_2 52
master sg13g2_nor3_1 320
master sg13g2_nor3_2 10
master sg13g2_nor4_1 161
master sg13g2_nor4_2 1
master sg13g2_o21ai_1 2709
master sg13g2_or2_1 596
master sg13g2_or2_2 28
master sg13g2_or3_1 53
master sg13g2_or3_2 10
master sg13g2_or4_1 18
master sg13g2_or4_2 1
master sg13g2_sdfrbpq_1 17211
master sg13g2_sdfrbpq_2 289
master sg13g2_slgcp_1 118
master sg13g2_tiehi 701
master sg13g2_tielo 1627
master sg13g2_xnor2_1 1500
master sg13g2_xor2_1 654
layer 1/0 Activ.drawing cb96ffce1306d61802bac660954d186807b3ad74d72a3d5bb6788d041fb5352c
layer 1/22 Activ.filler 90b3da9bcc5a090e72e0a6f57c62f14e976cacb9cc7d489e8d8fb4a239396918
layer 5/0 GatPoly.drawing dd5c0bd41f0534497cbf6d358a4ee3ae2fd05e6f2e15ec7280e22f69b2bad5b5
layer 6/0 Cont.drawing f7589d20a062df0365b6085f3e14dfbb5d0d73bf733d9e7a33e7e88243315dda
layer 14/0 pSD.drawing 869153883f02ec6082d249ad93f633fd82597dae1c2a59e1ebc27031c99def43
layer 16/0 DigiBnd.drawing 2b218797e0131ce94eb79370835b6f3a1285a47e5105c6b8679d24e2f70c1ced
layer 25/0 SRAM.drawing a4fbcf0c097fc64131e62c0ce80ec2347788a94079ce6f4ae624df8ea163df10
layer 31/0 NWell.drawing 88fff3ec2503692fcc44e30c60cee7cd5bfe91721e682e9811031a9683fbdd52
layer 63/0 TEXT.drawing 3d8e3d2b07ad68dc5312249b275cba0e2a980e64e5d5cbc440a0ad4903a46221
layer 99/31 Recog.diode b9dbcf378d7a6d56cfc6f8ff1b1e55792114c6455845862b4bbc124469453f88
layer 125/0 TopVia1.drawing 03cc8b1315a422017bad23cabc8dc16f06fab708c1d38943d583d95d23c1caaf
layer 126/0 TopMetal1.drawing f2513a21a4f513f1e1a86597c8493567ded9cf559c792e9a5ef24a4078fc1ade
layer 133/0 TopVia2.drawing 1e2aaaf40713bd3635e5be1a4c06d020ad32e695e319d8d1379787818bb4fc9c
layer 134/0 TopMetal2.drawing d9bc76419004aab10af26b9346d6e1fce7db3fec5cfae2751064f3f8ecbb062b
layer 134/2 TopMetal2.pin 16ad4a7e21055cc514110762fbdf05d7ba066d4232d808f45dc9aeb72850350b
layer 134/25 TopMetal2.text 883e07162ceb8c7227274c3ff6ff3cf9bcd1411f39f1053fb0eecc632411a3ed
layer 189/0 prBoundary.drawing 0df4b0995e5e22a1b4f303d3bac0d624295a23b1fb4412e17cc00844d4d6f0f0
layer 189/4 prBoundary.boundary 80ff77e726971436a1845379ed3b3da781590a0d84da6b166c2a0a212a24d4aa
