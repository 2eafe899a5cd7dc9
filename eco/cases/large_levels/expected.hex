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
0f6b3a9673
0fc060399d
0f55772bb0
0f1d6990dd
0f510ea356
0fb21d2083
0f41805bc2
0fd67dad8f
0f7e82d04c
0fea74e5c7
0fda26fb3e
0fa8ea0455
0f368315e4
0f96138b84
0f4e21138d
0f5abed303
0f48a8d2b2
0f7b91c00e
0f85887d19
0f446e38b0
0f1b36bdd7
0f8d2ca942
0f314cd85e
0f8f7e21c3
0f08bdeeda
0fff300113
0f78ca7f3f
0ff7caaa0a
0fd2e5dc09
0fedd04a92
0f28fd594e
0f52a71059
0fbc314d03
0f2b9a3ea9
0f49360526
0f16a4317e
0f51161ba9
0fba290b35
0f3eb71ce6
0f9429b7eb
0f8fa8d1bc
0f9c92f534
0f1d59782c
0f47358a34
0fd7535460
0f8c717eb9
0f8fa7382b
0f733c3119
0f75c897ba
0f7591a4de
0f0461ed30
0f61985c4f
0f68f2e694
0f14408486
0f4d6ba12a
0f150f068e
0f8c799211
0f6f6794f3
0f00018cc4
0f81866d54
0f1fc679db
0fc3f693b1
0f9d9c8a3e
0f31ec1e74
0f2a8a99f0
0fd5d30c61
0f8ccc2734
0fbdc3eb27
0f9427ae57
0f76df4476
0f2b30c936
0fa37fff6d
0f28a6d04a
0fa1aa2bad
0f6db2ee65
0f90ee9a50
0f12c56a80
0f1086f4bd
0ffe2d4fc7
0f2c23b1bf
0f2a57ca50
0f4c47f45c
0fa9a3a57a
0f5d3a2ef1
0fa695056d
0f35b8c5c9
0fa477ba0a
0fd97ae001
0fb2d4f4d1
0f8eb6a8ab
0fba7823a9
0fb2ba6a09
0ffdb428ed
0f76096cdd
0f809cf587
0f1b636623
0fde9db995
0f8377552c
0f95c04a3e
0f7b5ab7d6
0f55e9faa3
0f9453af37
0fa9fa79ef
0feca61611
0faa7a032f
0f0c7ac6a7
0ff67115ad
0fab73be9b
0f284604cd
0f46473eef
0fc26601d4
0f98987c7b
0f12088294
0fd8d767b8
0fa23eb441
0fe2ddd771
0fa68e49e9
0f2661a54a
0f13d108d5
0f6a5d034a
0f8e8dc5ca
0f4d02cfef
0f17e13b3e
0fc3621164
0ff2a74eb4
0ff4a6227c
0f1a4fc39e
0f8c2c63ca
0fca723e25
0ffcf65ed6
0f642b5d2c
0f16ca2517
0f67fd6b43
0f9ddace50
0fc50d57f9
0f170acd35
0f8447526f
0f37952640
0fdb6dd1a9
0f6fdebd61
0f55657875
0f11a15bb8
0f6638061e
0fecd1aca0
0fcbc5896f
0f726eb10f
0fc9a0fb1e
0f1eb3bd04
0f205f5a21
0fd3475183
0fd5ad1535
0fe30f21d7
0f1f32e539
0f19bcba13
0fdd217ba1
0f4e9e435a
0ff6477ad7
0f9d2a75fc
0f1f92627e
0f1dc8099c
0f3b0bbd9d
0fcea81325
0f396d95f1
0f2bd941c5
0f8d8fc202
0f2c3696ed
0fc6856293
0f9f36d703
0fd81aa33e
0fb076cc02
0fb97d2e1c
0fe43912c2
0fa1364bed
0f47b3b2c8
0f3ad418cd
0f2ffe7a0f
0f0d0608b7
0f873cf136
0f61afcbd3
0fc99539de
0fec48aff8
0f798747e0
0f718cf3ea
0ffdf46963
0f3a233f3d
0f67e8f21d
0f6eda54e1
0f369973a8
0f93b20aa0
0f9843e98a
0f0824086a
0f1f08d6e8
0f69968411
0fdd70cf87
0f0e6a9658
0f9887248e
0f54a5de2a
0f07c5782e
0f4bcba4c4
0f0d306911
0f3941c6f9
0fee94ec91
0ff0c749c6
0ffeaaef74
0fc008074f
0f99d68e63
0f3240c26e
0f19a9cd99
0f9412d428
0f29e04f60
0f3b59f1c1
0f2d466bb2
0fc0f2d332
0fd2025693
0f7506c480
0fe430b139
0f508144f2
0f6864beb3
0faf85a9ac
0f34df8fc9
0f7aeb18d5
0fd9565d2c
0f4e1a4050
0fc97df790
0f4e03eacb
0fbdb9c596
0f726d6657
0fff573fb6
0ff555d675
0f13bd6e24
0f20bb8b3c
0f7a91f218
0f64fa22d0
0f88df5c42
0f45e1a243
0ffacd0a65
0f267702b2
0fbfe3e686
0f0b07b2db
0fcb211d76
0f0a654142
0fe85279f3
0f2c6845f4
0fe1ec768f
0fa41b716f
0f7b4c19c8
0fa1826be6
0f3490b096
0f63699223
0f684b1a0e
0f238e6653
0ffb5049ef
0f66ee5ed0
0f44bac205
0fad5f2142
0f87f44bd2
0f0e534f31
0f74ffa19f
0f3d7cd4c7
0fbccd26dc
0f2484cee8
0f20b40d0a
0f96b39d99
0f290e63e6
0fb54bb939
0fd2186205
0f97916ec6
0fd6dff7df
0ff25b0163
0f7644df02
0f851cc91e
0fa8d8c88c
0f67ff9edb
0f9b6bb9ed
0f7823bb5c
0f2d4d07b1
0f55fa4647
0f87f1625d
0f029fb147
0fc8ad0306
0f326487b8
0f1e99cd51
0f12de90b0
0f018d99aa
0f81f59986
0f16b7c89d
0f68ebb12e
0f32d07191
0f61047ea9
0f90f6df26
0fa1c5d0dc
0fe7bdf06d
0f3e38211a
0fbc282be0
0faf1dad04
0f68f4f150
0f307f6b19
0f567939d3
0f33b99ff9
0f403172a3
0fcce2e4d0
0f87311511
0f234a0e09
0f25c0b747
0f6d773f99
0fac785749
0f70bb66b1
0f0d1cf7da
0f84ed59d5
1f13604d78
0f00000001
0f61e02010
0fd7ac4c4e
0fc0feb28f
0fa4899e26
0f417fd2b8
0f89845d27
0f9011fa40
0f4707f481
0f3c2523c1
0f66be0aa8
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
0f7adf910b
0f3acf3f89
0f3fe64ef8
0f5b83be03
0fcd4d982b
0f74f74f7e
0f22d4aa73
0f22147200
0f671fdd13
0f20b28266
0f96505195
0f53f177c4
0f176b415f
0f6ef57d3a
0f3b448084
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
0f8c18014f
0fb831cef0
0f0141dec2
0ffe2e75f9
0fd33e172f
0f4c9e98f8
0f49d84cf2
0fd367f9f1
0fe6dbeddf
0fe842732d
0fbeea8a43
1880000000
