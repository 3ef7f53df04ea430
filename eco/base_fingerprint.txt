# Fingerprint of the base layout for metal-only ECOs, written by scripts/base_fingerprint.py; do not edit.
commit 9fc083dde9cad8baa3ad27042330eeccd93e7d7e
instances 214006 70536e31518955757488193de6bf2f7046665eb5d53f1ef59cee8e3589112307
master RM_IHPSG13_1P_256x16_c2_bm_bist 1
master RM_IHPSG13_1P_256x32_c2_bm_bist 1
master RM_IHPSG13_1P_256x64_c2_bm_bist 8
master RM_IHPSG13_1P_64x64_c2_bm_bist 2
master sg13g2_a21o_1 324
master sg13g2_a21o_2 13
master sg13g2_a21oi_1 1068
master sg13g2_a21oi_2 14
master sg13g2_a221oi_1 811
master sg13g2_a22oi_1 9609
master sg13g2_and2_1 405
master sg13g2_and2_2 41
master sg13g2_and3_1 64
master sg13g2_and3_2 82
master sg13g2_and4_1 267
master sg13g2_and4_2 8
master sg13g2_antennanp 96
master sg13g2_buf_1 11628
master sg13g2_buf_16 234
master sg13g2_buf_2 1371
master sg13g2_buf_4 1516
master sg13g2_buf_8 1902
master sg13g2_dlygate4sd1_1 202
master sg13g2_dlygate4sd2_1 254
master sg13g2_dlygate4sd3_1 930
master sg13g2_fill_1 19502
master sg13g2_fill_2 20834
master sg13g2_fill_4 16294
master sg13g2_fill_8 82883
master sg13g2_inv_1 9691
master sg13g2_inv_16 6
master sg13g2_inv_2 622
master sg13g2_inv_4 255
master sg13g2_inv_8 44
master sg13g2_mux2_1 23
master sg13g2_mux2_2 4
master sg13g2_nand2_1 3168
master sg13g2_nand2_2 72
master sg13g2_nand2b_1 510
master sg13g2_nand2b_2 15
master sg13g2_nand3_1 763
master sg13g2_nand3b_1 51
master sg13g2_nand4_1 895
master sg13g2_nor2_1 1489
master sg13g2_nor2_2 56
master sg13g2_nor2b_1 677
master sg13g2_nor2b_2 37
master sg13g2_nor3_1 295
master sg13g2_nor3_2 7
master sg13g2_nor4_1 166
master sg13g2_nor4_2 1
master sg13g2_o21ai_1 2491
master sg13g2_or2_1 555
master sg13g2_or2_2 23
master sg13g2_or3_1 30
master sg13g2_or3_2 3
master sg13g2_or4_1 19
master sg13g2_sdfrbpq_1 16721
master sg13g2_sdfrbpq_2 313
master sg13g2_slgcp_1 115
master sg13g2_tiehi 701
master sg13g2_tielo 1731
master sg13g2_xnor2_1 1432
master sg13g2_xor2_1 661
layer 1/0 Activ.drawing 320d2e73de91e19a04512b03e98e73cc3fbc0d699eeefdb2fa0c8c44506f1d5d
layer 1/22 Activ.filler 41de547177bd92814f5aa4dde9c57abb2642db1980a255e04042daae94c32e58
layer 5/0 GatPoly.drawing 13fe56493b443c96b45f92952cf267fbf158a5e6b4294cf9979e1c0caa1df46d
layer 6/0 Cont.drawing b67e1c757bb7063ce19dc35e6d327a8fd5595c65cd0ad8e4fdd48b76daf8e3d7
layer 14/0 pSD.drawing 639fff6790ae71dc8722f30246c83d0dba7e0376a5ebfbc18407a266f48b7ff6
layer 16/0 DigiBnd.drawing 2b218797e0131ce94eb79370835b6f3a1285a47e5105c6b8679d24e2f70c1ced
layer 25/0 SRAM.drawing a4fbcf0c097fc64131e62c0ce80ec2347788a94079ce6f4ae624df8ea163df10
layer 31/0 NWell.drawing 47d7fc204bffe9d0138bb860d929b2b982710c81ce21ca3501f021b419294dd8
layer 63/0 TEXT.drawing 7aabfd1f9e4cba3519affdd99fb684e3d4a14e652dd4a0dafcd3c0a43853c2ac
layer 99/31 Recog.diode 92c0fcaadd9a17c5b9b077ac620047e22fc516af0f9329b071fa9df25a4c261a
layer 125/0 TopVia1.drawing 03cc8b1315a422017bad23cabc8dc16f06fab708c1d38943d583d95d23c1caaf
layer 126/0 TopMetal1.drawing f2513a21a4f513f1e1a86597c8493567ded9cf559c792e9a5ef24a4078fc1ade
layer 133/0 TopVia2.drawing 1e2aaaf40713bd3635e5be1a4c06d020ad32e695e319d8d1379787818bb4fc9c
layer 134/0 TopMetal2.drawing d9bc76419004aab10af26b9346d6e1fce7db3fec5cfae2751064f3f8ecbb062b
layer 134/2 TopMetal2.pin 16ad4a7e21055cc514110762fbdf05d7ba066d4232d808f45dc9aeb72850350b
layer 134/25 TopMetal2.text 883e07162ceb8c7227274c3ff6ff3cf9bcd1411f39f1053fb0eecc632411a3ed
layer 189/0 prBoundary.drawing 0df4b0995e5e22a1b4f303d3bac0d624295a23b1fb4412e17cc00844d4d6f0f0
layer 189/4 prBoundary.boundary 1eb3020ca43e8f6169119e040a61988371555f70b15919f8a91ea42069221073
