0f00000001
0f67640028
0fac2cec47
0f90000000
0f0168ee3e
0fb0000000
0f0165b804
0f002b7d3f
0f8e7ffc24
0f800469f5
0f8f497b33
0faae292c5
0fcaaf912f
0fe210b953
0fda85e386
0f6199cb0a
0f6b196994
0fe32e68aa
0f1ca8c87c
0f9102a851
0ff532747a
0f46105df2
0f6b3a9670
0fb301c3fd
0f346da881
0facb3fc46
0f9fe5d554
0f45939ba2
0fbd725b19
0f7ca4797c
0f72d046cc
0f30215302
0f367d51cf
0fb73acd42
0fd722091d
0f7f0ad485
0f3eb41427
0f6d04a382
0fc424db9c
0f57a7ab7d
0f1ddc1d4c
0f8ac35c66
0f920ed8c3
0f954a118a
0f66c2f47b
0ff10e1845
0fef76d7f9
0f80089bc6
0f53f9ffbe
0f55505697
0f2eebcd18
0fcf8a3cd2
0f2ae1ff38
0f78206114
0f4d46d443
0f4081d727
0fe0c05865
0f527874d1
0f926ecbf5
0f9f5f6330
0fcef2117b
0f05bbf45c
0ffdc1dd51
0f29fa9e7c
0fcab5d2f7
0f1ec206c5
0f93dfb4f3
0f64aa0adc
0fb0b38d0e
0fd2ac7b99
0f868169fb
0f596422d8
0f854712f6
0f244ddf58
0f52ccba72
0fd5aa4b0b
0f15f29491
0fd95b4e76
0f063e5e67
0f213b907a
0f4b337b6b
0f7e5cee90
0f4e9d4fe8
0f1de7434f
0f9b534490
0fd823a590
0f83c59cb8
0f0de97306
0f99f07e13
0ff4cee1ca
0f6e020a15
0f7f09dba6
0faa3a24bb
0f4263e7f3
0fedd8d28e
0fed68a73d
0f328111c4
0f0d5fc9bb
0fed7c5b46
0f8efbff9d
0f27b5f793
0f93771295
0f7110b355
0f1f050055
0facf1062b
0fdf9359b5
0f25a08e17
0f5dd57e29
0ff23c69c4
0f920dc820
0f6d14807e
0f54013440
0fe1fed0d3
0f5341f578
0f4cd35301
0fd5d6f480
0f4f22b89f
0ff55a7e03
0f7901b9a2
0fad76ad3a
0fed49ddf1
0fbf363118
0fc240236c
0f38e00d25
0f49629cfd
0f0f07a47f
0fcca17b84
0f2a7a1286
0f95be8809
0f6f8a8753
0fa394219b
0f3041d518
0f39e86a9c
0f9962b97f
0f768c3555
0f4ed2cf76
0f77347664
0f8d77b8d2
0f716bae8b
0f27e19c04
0f184c2aba
0f266480d4
0fe6813b44
0f86e3d594
0f56cd4f45
0f6e5872d8
0f33b449a2
0fbd22abfb
0fd704b7f5
0fa7815b75
0f012e3cf7
0f0f34e24c
0f69aa68fb
0f04a8aee1
0fbdc24a76
0fffe7d893
0f90c92a74
0f16ab7111
0faa58f703
0fba1b9ed5
0fc1639d52
0f8c007604
0f742f85cd
0f20e9951e
0f872ea7af
0f10a04d62
0fcb20b75a
0f974d65f5
0fb1f2de94
0f9db1632f
0f8776708d
0fbdc50aaf
0f160528ad
0f895ebafc
0f56f11633
0f20c1965b
0fbf667928
0f6d68cac7
0f0f669e58
0f72e2cd27
0fb9dccfc4
0fa99f6fc7
0f3ffbef78
0f2cfbc849
0f4e81b8a2
0f8e6d40cf
0f9071995d
0fd345f572
0ff9dbf5c8
0f71e2af8c
0f512085a3
0fc25198d0
0f7a6d71f2
0f5a35254b
0f53fb02e7
0f581e5c82
0f8b5591a9
0fff87a2a9
0f122b4497
0fee62fca6
0ff4e4bcb9
0f4fce4a29
0f413ecf90
0feb76d2a7
0f09caa2aa
0f7321ad9c
0fd189bcc0
0f9e508240
0f8e0acebd
0fffadc76d
0fd403f227
0f163415f7
0f449d19ad
0f3dc967c1
0f41903c45
0fb0865bd4
0ff6b67b6e
0f2e5ddf24
0fd4d22151
0f86a6d56f
0fc1cbb9da
0ff6c3c518
0ffa7360ec
0fdc2e9102
0f1e6faf2e
0f9e559332
0f91fa48c7
0f8dd59e33
0faeca34f7
0f7dd556f1
0f31d74dd4
0f1b120390
0fc2c4e542
0f0513c9a1
0f919349ee
0fc88e8af7
0f7033df6a
0f68ff789e
0f779a1738
0f7eef53b2
0fc665f9bb
0ff8249585
0f6e894977
0faa596008
0f1c7320ab
0f5762a19e
0ff46f6328
0fae5cf1ea
0f47c86192
0ff884c2b3
0f7d710917
0f86890f5d
0fa1ab13c5
0f9f78a38b
0f51544f7f
0f0e567659
0f9c52eac2
0fd4a6b57e
0f2e346750
0f67e3e10e
0f2e318d98
0f3c85fe3f
0f5c915911
0f20af92a2
0fe6c56ec9
0fe0c88da0
0ff060d231
0f56e5c96c
0f2ba77b4d
0fe7df6ce5
0f49c35971
0f51118287
0ff43dc803
0fcfff56ba
0f7fc37fce
0f1f7701ef
0f3349b709
0f6fe83a02
0f6881b7be
0f5048474b
0f73db694c
0f0e67fb50
0f0b7f1a49
0f76632d9e
0f780dc3ad
0f6336d66d
0f0bb951aa
0f9b5d5df1
0f8b1e9b5b
0f267228ab
0f935111dd
0f4f57afcd
0fb4511c03
0f589cf6d2
0fa62016a0
0f53f628f9
0f1583e180
0fd84deba5
0fa9c950b0
0f251262c3
0f2f8a5037
0f3512671a
0f4a66aab8
0fe58781a7
0f83552cfb
0fd1fe690f
0f14393b29
0f515f438d
0f839e550e
0fc8a80df1
0fbc47ae67
0fed2b5a7a
0f8c128684
0f5d3728cb
0f6f4dec0a
0fcbcc6389
0f80562bba
0fac450cb6
0fa7fd086b
0fbf58ad18
0f9e41437e
0f4e75b8ee
0f9ef0e798
0f226df472
0f61bdd4e4
0fad7dc216
1fdf8f8f7b
0f00000001
0f61e02010
0fd7ac4c4e
0fc0feb28f
0fa4899e26
0f417fd168
0f7301c797
0f0b16db00
0f2383fa3d
0fe03de63e
0f7cfe0aa8
0fbd8ee7d8
0f2200928b
0fdb8f7841
0f905c89a0
0f1591fd74
0fe379d556
0f36012529
0fc16a5b7a
0f9b0adc8a
0f2d479e88
0f5a5e3a4c
0fd4e3e9a1
0f7adf9105
0f3acf3f88
0fdb8e30a6
0fa969bc07
0f9a9b3056
0fe9ee9efc
0f45a954e6
0f4428e400
0fce3fba26
0f416504cd
0f2ca0a32a
0fa7e2af88
0f2ed5febf
0f0a610ba0
0fc2f3e07e
0fbda08152
0f365fd624
0fcc96e4c4
0f84bd10fd
0fc4fec0fb
0f38293353
0f4059928d
0fb820cced
0f69c4b140
0f16d9b143
0fc3e95e13
0ffde77b35
0f8c1801b2
0fc5e4a72f
0f4224aa85
0ffc5cebf3
0fa67c2e5e
0f993d31f0
0f93b099e5
0fa6cff3e3
0fcdb7dbbf
0fd084e65b
1f7dd51487
