0f00000001
0f67640028
0fac2cec0a
0f16400000
0f000168ee
0f3eb00000
0f000165b8
0f04002b7d
0f46d4b081
0f8ff69ca8
0f7a5e82c0
0f02628818
0fb034d025
0f5176c81f
0fd8449b4e
0fc2ce298b
0f28177dc5
0fea468690
0f186664f2
0fedae432c
0f45a852c8
0f2b934e48
0fd555b921
0f82456d6f
0fc1cfc4db
0f57547cba
0f6135d016
0fd9c5b1d3
0ffc9bd898
0f08172b8f
0f79a0ff03
0f6cdc4ed8
0f978d34df
0fcb588018
0fc1940abb
0f211df98a
0f23118316
0ff2f66e00
0f871b5b6a
0f2171d743
0f443d9465
0f8dd0555f
0f06b0bc60
0fa9b4de43
0febea8b5c
0f283cb7a3
0fd4880cde
0fe0a4a6b8
0f171fb63d
0f784dc39c
0f6077c3d9
0fabfc0577
0f52dd65ca
0f4f3bbf70
0fc9ca0f9c
0fade27a79
0f01e41444
0fe14addc4
0fd5616511
0f56398960
0f9272beb7
0fe03cdbdf
0f314a59b9
0f724ef199
0f79ff65c2
0f52c73465
0fc4fe5cd3
0f9180241f
0f47c12dcd
0fbd650d47
0f5281ebf6
0f2b5bf8a7
0f5bc039a7
0f005c88dd
0fe1696645
0f70b75be2
0f4c3f98dc
0f049998f4
0fff47062e
0f0b08c01c
0fba40989d
0f4879be3b
0f1e9dd897
0f6893ce56
0f31203369
0fb5a87a4e
0fddf16697
0fd139f1a0
0f98c6bc6a
0fe3646d79
0fa85d1d74
0fac52bb30
0fb5cae29d
0f7f8ccbc2
0fe156b523
0fc33c20f8
0f01bb75c6
0fcd879238
0fb79dd234
0f56204c25
0fbe64d604
0f7c12ef8f
0f0648dfca
0f20f5255e
0f36decc17
0fd6743c68
0f7909d8bc
0f5eb01633
0f32212bd7
0f2e8079f6
0f3fcd9d0f
0fad41ceb1
0f12fb4283
0f844af962
0f567f7e64
0fa84be8f3
0fa0c33b93
0fa5b87d04
0f26d08b34
0f1cba641f
0f12a4ad11
0f669f7c88
0f6dec448c
0fba0d0011
0f3393b162
0f669ef8bf
0f78d79773
0ff625d638
0f1c5ffd41
0f5baf8260
0f4519b48b
0fef17163b
0f96b06260
0f2b0747dc
0f9fd07ce4
0f1684300e
0ff57fee4d
0f436c1c1e
0f8637c176
0f82b98016
0f7498c6fd
0f057974b5
0fe8a38fba
0f3b1d2f63
0f1d0563ba
0ff2766ea6
0ff31a1112
0f71e10e53
0f791cb805
0f763b7db2
0fda941141
0fcd538ce5
0ff4498624
0f05ad86c8
0f73462142
0f8cace04a
0fc43c3ee0
0f3abb00d2
0fd78c7419
0f9e98d3e3
0fa25517ed
0f3fc5195f
0fa1b0ea71
0f39e60efb
0f9f703838
0fbc5a9637
0f553454ea
0f57aaccc0
0f1d7282f3
0f0f05ebbf
0f7da17f50
0f3857b949
0f60fc9b5b
0f72daa0dc
0fc64a01ba
0f775f6b23
0f47a15035
0fb44841a5
0fc2411e8a
0fe6d6d100
0f0dbeccd2
0f4aa06a79
0fae8fe0d2
0f165b94ac
0f0bd43ea0
0f776c11f0
0f82b0ed1b
0f6bf9aeb5
0f66352a77
0f9d287048
0f5f217dfb
0fc1098b33
0f560ecdbf
0f9e06d361
0f99e27ff1
0f928f6a22
0f7855d6fe
0f80bc92b3
0f5dcf1470
0f5c563636
0fc309b1e7
0fc0b5bd6d
0f458fe97e
0fbd5f0c64
0f77621b76
0f88d7e00d
0f64292d24
0fcd12b744
0f362f8ca1
0f95161405
0fe9bba8fe
0f9b945527
0f35ca08c0
0f9a9a3651
0f06e18ebb
0f0e5f7fc9
0f3456eb21
0ffc0113c9
0f1a23f1e8
0f5bf68873
0fc31790ef
0f71e81740
0f4c5a476c
0f045c3e42
0f3e9f6a93
0f592b983b
0febae9c50
0f3eadb642
0fcafd8f05
0f6d94b19d
0feeafe100
0f6a83a24d
0f55391475
0f4e66d2f1
0fa018ec32
0f617cc851
0ff33f458c
0f5d2244f1
0f71068646
0f662cdac5
0f8b0ff59e
0f739a284b
0fad5c6ee1
0f8f2904c9
0f3e584e4f
0f5173dca9
0f1279505e
0f75ec4648
0f7681d10e
0fd934ef9f
0fda2c1680
0f2c2c1ba6
0f0ad38079
0fc403900f
0ff461ef77
0fd5c058d1
0f3968fa84
0f0cdd74dc
0ffe5e6963
0ff7cd1494
0fcc930df7
0f5d33d4f4
0fe603fead
0ff2e71032
0faabd8943
0f4ac4918f
0f86c3615d
0f8859fe9d
0fab6e1580
0fcf5de0ec
0f0f8406b8
0ff4f602a0
0f9a07ab22
0f624806be
0f3c5f2605
0fd884dfee
0fad51b2f3
0fa492315b
0fd421c0f0
0f5e63958d
0fe8d8cc03
0fa098037d
0fb6b4a146
0fc3618c15
0f0ebf2512
0f8515917d
0f308f121e
0f7191acd7
0fce3d641c
0fedf18c9f
0ffe291b08
0f03d8e513
0f6df71aff
0fc490480c
0f5761b6bd
0f9fc90585
0f3f324fe6
0fb471ec9f
0f1cf1a6a2
0fbd1002c5
0f688224ca
0fcb989607
0ffcfc4853
0f58f6963b
0f77d3ae62
0f8d6872be
0f3ac18519
0faf5fc43b
0fc64a6ce2
0fff910941
0fbe1f41b9
0f377dfa32
0ff6636645
0fd5496bd6
0ff1bb7879
0f92e93e47
0f8c7165b1
0fac99d595
0ffcb8a3a5
0f37125b35
0fb908bf49
0f4167369b
0f1ac024f2
0fb45bb2c5
0f5ac51b5a
0f28cdd730
0fec15b7b8
0fe280322b
0f7ce45214
0f7819f03b
0fb0f6a7a3
0fd476e1bc
0fe9f7bf2f
0fb9a62218
0ffaebb121
0f1232ddc5
0f0e94c320
0f80a919f7
0fc26a5e05
0f723c0f75
0f7548e8da
0ff490b5ab
0fa10c247c
0f3b830d57
0fb569f7a3
0fa47623c6
0f16ef0f42
0f0d2c074e
0f76a3c410
0f4eadf126
0f013136a2
0fa74c2727
0ff50fb589
0fac8d5fae
0f4987d4df
0fdd0686d2
0f7fb91a6b
0f1b4e7f9d
0f411549b6
0fbb454d03
0fbcc0baf1
0fc2615851
0fad818be2
0ff34f207b
0fd0e75855
0fae20d15b
0f768c57c9
0f677918f2
0f3bd49cbc
0faebf975a
0fe76601b9
0f49d1f71f
0fac7cfa86
0f9bc52aab
0f102428f2
0f99272026
0ffb6a2dfa
0ff2adbfa8
0f2321f466
0fb7cac186
0f8dc96172
0fa78054ea
0f572290e9
0f14fdd74a
0f8c4334b4
0f55e4fd5c
0fec494464
0fca884f9a
0ff2a33389
0fa4a706f6
0f3bf0a843
0f28bdab2f
0f7be25714
0f7ed84e08
0f0dce0c3a
0fa046dd12
0fc87baf25
0fddba3c52
0f5835167c
0f6763f797
0f06d3b378
0f1b88ec08
0f31b13ea5
0f7e775232
0fd95378b6
0fea4d260a
0fd29b6c53
0fe877a6de
0faa4dbe74
0f5e9fb497
0f1e7d71ac
0ff758e338
0fcea8f065
0f64f5752f
0f7b495ab9
0f91d96985
0f16e2c0bf
0f5cebe700
0ffcb059ca
0f0ea9f349
0f96d2101d
0f1054a02a
0f9272d513
0fec9043d7
0f0f0eb04d
0f418d9e71
0f93ccaa34
0f3714be1f
0f34236d73
0f12e940e1
0feda7a383
0fa825d4ec
0f5095de0c
0f13326a28
0f5c7f0067
0f2bc4066d
0f895803e2
0fd93cb2df
0f4fd32e10
0f3d850b0f
0f60567781
0f54d1ca71
0fb058c03b
0f4e19dd52
0fa092be0c
0f0874e323
0f78a1af21
0fbd7bd016
0f7a151d5b
0f6b88b9e2
0f5ae550e8
0f0deeba9a
0fc6c7cbe9
0f4397d2c3
0f806a0331
0f976294f1
0fcd238a00
0ff4c6e3d6
0fb9ac1588
0f400cf83e
0f62d8ea5e
0f3796fabb
0f60b85c8f
0f7d18a7f5
0f287b7957
0f1a207d41
0fdd6c227b
0f7aee90a0
0f3b18c76d
0f5bd60551
0f8507878d
0fac473297
0f1addd17b
0fb4892e5a
0f4b31a28d
0fa096a65a
0f4b748c9d
0f37487fa0
0fee9574a9
0f00298754
0fd4da3364
0f872234e7
0fa3c577ce
0fce510c58
0fc56ee79f
0fb55ecf72
0fc290dde2
0f32533746
0f0963d757
0f56a51c5f
0f2ae80644
0f665df650
0f3fb0ab07
0feef6c6dd
0f2bf4d72b
0f561dafb0
0fe8afbabc
0f1d76b00c
0f426f59f6
0fa177fba5
0fa00cd943
0fb82c42e2
0fae89133e
0ffb308e4e
0f32320a62
0f4c9b9e88
0fc221a5e4
0f713b17e1
0fcd258c84
0fd246552f
0f5f4fb758
0f0ba08271
0fe60e066f
0fdf69230b
0f91b69901
0fcf24a889
0fe1fa547e
0f09bbd31b
0fe10b8025
0fece52b22
0fcb7c706f
0fc96fde46
0f6d7af528
0f621325e4
0f79c18d66
0fd695c99d
0fe1264d73
0f41544d35
0f5494657a
0f98bcce1b
0f35b106af
0f4a29edae
0f9120e6d3
0fcd58a1ad
0fd6682a22
0f7b1e38b2
0ff9867c23
0f7250106a
0f1e315404
0f804a9d5b
0ff26276f1
0f90d6d4f4
0f0f75bfb7
0fca62840b
0fd7929d9c
0fd4405eca
0fdeea884d
0f2ab65b72
0f0546fc7a
0f10342ae8
0f77067050
0febba16bf
0f3bfe15d0
0f9df56ca4
0f4d52c58f
0f3c2bf4e0
0f9e64caa8
0fb4e9636e
0ff48759e2
0fa45e06aa
0f4ea1f5dc
0f4e8053a9
0fb5fa6f7b
0f55d2e834
0f790f3d81
0f35132156
0f860ec308
0fe2997a2a
0ff32fe055
0f5653dcb7
0fece989e5
0f4c649bfa
0fb8bb8ea2
0f88881814
0f8ff76d59
0fb2fbf336
0f8f633dc1
0fded7e398
0f6db5d64d
0fb2b98b8c
0fa9caea64
0f1fc4150a
0febe08d52
0f9c1ff2fd
0fc31252c7
0feca54cec
0fc1c90855
0f1781d791
0fb8df41d2
0f5f93ee5e
0f4e71620b
0f0286af64
0f53a5941d
0f9cba5d6f
0fda6fb3da
0f8363fc87
0f876ec2c6
0fd4a89109
0fdfe54175
0f0011149d
0fcc854b75
0fb80eab3e
0f0727f166
0ffacfe6d0
0f44c3580b
0fb9407625
0f30005b38
0f2ad2805a
0ff865a168
0f042438cd
0fa8680659
0ff29be577
0f22d5eeb6
0f36abf54d
0f62849d9a
0fb8ddb439
0f14d74984
0fa42377f4
0fbdc7da69
0ffd20904e
0f28942453
0ffa84ef97
0f03e2abbc
0f92cd4054
0f43a0e542
0f08ff27ac
0fd8dc30a9
0fee82cdff
0f84ebf574
0f4388779a
0f25b2e9f2
0f06ea6d77
0fcbb24f72
0f0792f5ab
0f9af3c80f
0f29911ff6
0fe5cbb9f2
0fbbe779e8
0fc4241a6e
0fe49950fd
0f3cdfbb05
0fa765e05d
0fb4577456
0f6c865a49
0f4a99583d
0f63b81ccd
0f05de6bc3
0f040588fe
0f923f2084
0f4170d5fb
0f6e3b9659
0fc467b33c
0f022e33a7
0fa9ad9d36
0ffca2c325
0fc2cd0b42
0f0aebb97b
0f765179b3
0f413e9720
0f638d9096
0f245190a0
0f427e8a13
0f8fc347f6
0f0da8ccbf
0fe5f3b750
0f577c1da5
0f63573895
0f02222d4c
0f067a183a
0fa2150923
0fa5cb5ce3
0fec39b79e
0f0d3407e0
0f388567f4
0ff390cfc4
0f08f224d9
0f57647034
0f72b4bef0
0f7f8ba475
0fcdd15910
0f04c5b228
0f12e58334
0f72c1bc2a
0f3ed11194
0f994c3aee
0ff66959af
0f642fe302
0fc531f077
0fe2df70a2
0f5bb135bf
0f080ff632
0f36d1975e
0fce7bcf29
0f3b018f57
0f5e65c936
0f80776edb
0f2e3b3301
0f391bf24a
0f0fc70a2a
0f17d535a6
0faa70a22e
0f9964a6f5
0f102fc4bf
0f26b47955
0f4bb8b411
0f3899228a
0fc64b7808
0f4e5f6770
0fa5b9f0ac
0f566d72cb
0fc63684c9
0f1a97c5aa
0ff9f87b28
0f76751101
0f19b49bbb
0f3e8388ad
0f910b948b
0f7bbdb2c3
0f262a5b19
0f9e1ca539
0f66a900ec
0f9c624eed
0f10e94d67
0f6417df2c
0f2f681397
0f870b3f0c
0f17f562d4
0f9b4785b1
0f6404cfd0
0ff376464d
0fd2602cf8
0f4bc56a19
0f5213ebce
0f960e4556
0f314fd521
0ffeab812c
0f51af40fb
0f0a8945a0
0f38f8165c
0f58b98a50
0f72ba3a70
0fef13b95c
0fe67bc954
0fafb7dbc9
0f9f199828
0f5275befa
0ff7e48f36
0fe4707d1d
0fb3e6899e
0f86b2c359
0f28beafa2
0f3548b808
0fa0591204
0f6ef15dfd
0f11655816
0f4310c264
0f86b2294b
0fbb8f7b35
0f052bc093
0fdeaaaf88
0fd650f4c3
0f2eddc7f4
0f6b4b4999
0f583dd217
0f4c139d82
0f0a1bbeac
0fe66df5ad
0f53d3c4fc
0f7282e56a
0f31f867b5
0f7b5d4665
0f271d1bd0
0fb19a0d47
0ff8fa9e2d
0f00a05448
0fea0cae54
0ff0d2b438
0f593c33df
0f64bde606
0fe41196ba
0f8ef2ecc4
0f3fe2b2ff
0f4a904fe9
0f789a0b67
0f5143c0cd
0fff38b5b5
0f596c7106
0ff57deaa0
0ff96e1795
0f27e72fad
0fe881485e
0f74dc3df1
0fd231f0c8
0f1e6fe247
0f9b248fc4
0fac0fa690
0f74e3a6f0
0f8b5e7a90
0fd2be70cc
0f07c60bb9
0f8efa2f5e
0ff3f228bc
0f421484c6
0f8a7902af
0fdc986874
0f601236de
0f30eeeec5
0f684a4937
0f6df26eeb
0f58bce091
0fbf85dda7
0fa90099a4
0fcc82de04
0ff80f4cd7
0f90c41f7c
0fafa10fe1
0f1de1c625
0fa78dc059
0f73a7a90f
0fbf138dc2
0f72f55fb9
0fa58a5137
0fb12a5e71
0f6a95b360
0fa50da071
0f40f82673
0f9821c182
0f56830d0e
0fee9ee534
0f97e01d52
0f2087f0f6
0f4771e003
0f80c27be6
0fc7dd835e
0f4e07ec49
0f5856a2d0
0ff5abea58
0fd3f526a2
0f1a271014
0f99b11ce6
0fb5a137d7
0f63bde99f
0fc077168d
0f15beb480
0fa01cfd8e
0f96c8ff1c
0f9463c776
0fe798bb74
0f8b938347
0fa604579f
0fcd4935e5
0fd71557f5
0f166adb37
0f076616f3
0f86fcceb1
0f09daa7bf
0f6a7e3025
0f1d07ae2e
0f9d8e0b4a
0f1632e819
0f35a7e50f
0fa32cf1c1
0f88d53742
0fd84d8c91
0fc853ac10
0f1ae294bd
0f9628f439
0f78cb69d7
0fb6193716
0f31d4a3ee
0f43f453a8
0f8f8008dd
0f1e0255b1
0f708d9bb2
0f810afee7
0f9604ae9f
0f9d3eeb32
0f65c50fde
0f69b147d9
0f52b9cd27
0f8d6731ac
0f077df075
0f84b59ebd
0f657583d5
0f5c39d826
0f208240aa
0f6802945b
0faf573fc0
0fd8d695fc
0f1a594c4a
0f5e3731bb
0f22827094
0f7d92f139
0f30ab5a12
0facffae87
0fde1fa197
0f04e6a945
0f4c9cf386
0f45bbaad0
0f0377170a
0f316f6362
0f3bba075a
0f89cd60ee
0f0be96041
0f0be09e70
0f4dc771fa
0f515ba25e
0fa4475d92
0ffc1c113c
0f19fcf05f
0fc85dbaa8
0fb30c1b4d
0f80777884
0ffd5277b4
0fb40f9846
0f9dbfc620
0fb9748bb1
0f0781f41a
0f23bbd62f
0f1072fb35
0fd4aaa44b
0f6e5f3038
0fd90ee58d
0fc1d3cf9a
0f8398480e
0f028dad7b
0f19d72365
0f73160fbd
0f43d43837
0f23d8fbc0
0f8d276003
0f719e0f16
0fab95a734
0fc7923d7e
0f64f20a2a
0fb4028eca
0f4a7c15c2
0fa6aaf9e3
0fc3ac8ff3
0f3ae0c612
0f6cef3a14
0f7d3b0b2a
0f4250208f
0ff3307b0d
0f33503375
0fda51c59d
0f0ef21bda
0fc668e177
0f1b27f797
0f9a0fa013
0faecdd0d2
0f378d08df
0f955d5ea1
0faca42e61
0f13b1c565
0f0aa82478
0f5b8a4182
0f80f1b778
0f6eea187f
0f6eb1862f
0f0607c91c
0f7ce838d1
0f1304005e
0fca6f44d8
0fd81b6621
0fee16ea99
0fa5c8e644
0f20076cfe
0f6b164acc
0fd25908f1
0f3fb2d1b3
0fc040f24c
0f35d00a96
0fb1e2bce6
0fb72cbf3c
0f8a013d00
0fc5713567
0f80bcd001
0fba951d5f
0f998ab27f
0f45af41bf
0f39192652
0f03514334
0f2494845e
0ff8ca00f8
0f1e663c82
0f1d000a9b
0f434104e8
0fdff9b31a
0f529ba268
0f62e9eb97
0f82a5ce94
0f47ea755c
0f65cbccb8
0f954fd14d
0f1f304337
0f24700ab5
0f8f4cf792
0f6f811647
0fcbb71ec6
0fb3ca3ac5
0f7ef269d0
0ff620143f
0fd85340ec
0ffdbdec44
0f4a65977b
0fe3720f2f
0f0cddfdb5
0f31776f10
0ffbfb5fae
0f5b21f40c
0f064e634d
0fff7e4edc
0f3d2c958a
0f1179373c
0fc617648d
0fca93b29b
0fd9dac533
0f9d5ab453
0f8c03b831
0f5b7f1215
0fbcf7c990
0f604d5bce
0ff7a20c78
0fd4e8d930
0f549fc745
0f34f9d195
0f49e16a33
0fa33e7172
0f522c1219
0f7e5020ca
0fb02329cc
0f3d1114c1
0f66b9350b
0ff97d3fc0
0f83573f30
0f10aa4c49
0f789a722b
0ffa0d6cb8
0f9a99ac29
0f65d992c2
0f8cc11dbe
0f14e878c6
0f0194a390
0fbfd3e224
0f9901f6e2
0f45b9f459
0f9a3d69d3
0f198083b9
0f7442e8cd
0fdcd4cde6
0f858cfefe
0f2d9e390c
0f7b3741f7
0f86df0a5a
0f360f40d9
0fd9b09554
0f79e73901
0f55ed5cee
0fbdcdcec7
0fe397f1de
0f80801044
0fb42ad52a
0faa4e5704
0f55eafc1e
0f15b668cf
0fe56529b4
0f73a55e13
0f3f2ec82b
0f3ca8b94d
0f981d0471
0fc5d2b01a
0f18d43288
0f9f878c74
0febc513d9
0f3de903c0
0f6ecd3559
0f2440a9a1
0f6087526f
0f8095a567
0f2034dacd
0fa34f1a5a
0f31f43d3e
0f13d9a6be
0f56526068
0f0ece3b2a
0f1679324c
0f413fe995
0fc06bdbe3
0f8ec4fc84
0fc7996441
0f93cafaec
0fcb7c6533
0f058f7286
0f1115534c
0f361b2e0a
0fc217245b
0fdb8da630
0f78f3955f
0fce126764
0fefae39b6
0f41a629a4
0f439395a8
0ff6ce8dbf
0f45d58664
0fb4845142
0f2283dbb5
0ff06fab62
0f9a93c789
0f9001ae2c
0f1d872b1e
0f21e96116
0f63696a01
0f3b5019e8
0f9de8060c
0f07dbc7e4
0fca0583ad
0f7cb8054e
0fb64acb7c
0fbf85c40c
0f9ca6d7c9
0f6edca25b
0f760a237b
0fa4661128
0fde4ff2c9
0f4a166459
0f29707b99
0f1bd10197
0f64a861b8
0fdcc54df5
0f83e9ac30
0f38cf8964
0f806a4833
0f0389f890
0f519af9a9
0f09948909
0f5318a749
0f6f9a33e1
0fe74bff9d
0f20047c14
0ff7ed620c
0f11845cfd
0ff175fbba
0f60cc7e23
0ffbabd0af
0fca9cd764
0f48ccfc9b
0fd4a7989e
0f9ad2a617
0f1abcb8a9
0f4c1b7fd6
0f62d60347
0f43c85593
0f936b1a69
0f906194ea
0f2b322cd1
0fcde8644f
0f7dceaeea
0fdbee029a
0ffd7fc7ce
0f9094aa48
0f765fea4c
0feb0c86d7
0fa8d31b80
0fdcfaf1ef
0f9700fefb
0f07c9849f
0f3a38d7b2
0f665d2051
0fece20b96
0f3813e1fa
0f933cead1
0f454bb18b
0f229413b5
0f1484477c
1c0ff00000
0f00000001
0f61e02010
0fd7cdfcd0
0fac1b330f
0f1747f100
0f96414944
0fb968143b
0fb80d484b
0fecbb2496
0facef67fc
0fdfb2c05f
0f1dfc34ea
0fff44ac32
0f18141330
0f54311ebb
0f49f69ff4
0f5a82c8e2
1ec2eff000
