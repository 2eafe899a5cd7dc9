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
0fb5a6bb06
0f57626fe1
0fded9cee4
0f0e2631af
0f1ab8d91b
0f5e6a1747
0f5d2b14ae
0fcc2d72b8
0fa75fe332
0ff0b855ad
0f48f0cf0a
0f265f26ed
0fff8c7839
0fca2f160b
0f570e1975
0f1c770a2d
0fbb8caad9
0f0df1a0a6
0f2bb331ee
0f44381a83
0fa5c5f1b5
0f334276fc
0fc17d8471
0f81030934
0fe6c99c7e
0fecb09229
0f11563433
0f2b9eb112
0ffb428384
0f4af96256
0f7f7e64a8
0f36b2e64d
0f11290631
0f885e1e23
0f09b422cd
0f05202e9e
0fd1311a7d
0fca75fbfa
0f9b3b71e3
0f0600d067
0f02feebf8
0f894de8dc
0f1836b23c
0f6dbdb3c9
0f3825e004
0ff95c4d39
0fac43cdbc
0f17575f54
0fe2916ec2
0ff9d1f727
0fdc9e3905
0fa127c1cc
0f48c073d8
0fdb0fd543
0f1be0bb5b
0f59801674
0f98ccb639
0f7b630959
0f471f7476
0f61ea6f73
0f0d836fa2
0f79a0e6b6
0f03e458c8
0f1ee49414
0f4bc74bee
0f637db2da
0f9411836a
0fd65182fa
0f24c31806
0f78108d14
0fa21f01cf
0f383812b1
0f0f0fb798
0f64a0e995
0fe31d06dc
0f8646b8b9
0f305a6d32
0f7490997a
0f743e803f
0fcd1e6518
0f14cb0f9d
0f16a58dc0
0fe2153a95
0fe9656806
0f81249cc3
0fc171d704
0fb2b70c8f
0fd8068558
0f116fff2c
0f6348e3b1
0f60d8dd38
0ffede8fa0
0fab150bd8
0f235ed321
0f73eeeee2
0f24d07c56
0fdf666925
0f5034bcd7
0f47f0690a
0f05725605
0fea172ff8
0fdfee6739
0f821909f8
0f135d818b
0f0a54ef3a
0f50e194be
0f5efce382
0f6014e6e5
0f899bee19
0f3951e857
0f9301f17b
0f8af519a8
0f9f0b5cdb
0f37b16423
0f52fa8039
0fecb911dc
0f1de1eb0b
0f10dc9ae4
0ff2587e71
0f45ddabdd
0fc9fd7abe
0f18ceeb07
0f2c750748
0f072388b6
0fd6a67540
0fb60acf5e
0f656daa2c
0f280bb377
0f51fd3428
0faa4e5f94
0f1180d534
0f6cdfbca1
0fcf2d5214
0f7bb88c83
0f2ee44083
0f8557a32e
0f9a673387
0f5e9de0be
0f9041a867
0f58210f0a
0fb6af46d3
0f21ecdd46
0fabae2299
0f5ca9fbe4
0fdb140fab
0f6da0b2bf
0f63c15b6d
0f7c677baf
0fce2f58ea
0fe6ee56d1
0fb4745d2c
0f5a059ab2
0f3acfa393
0fba702667
0fe8b18ba4
0f485e2e20
0fd068ccc5
0f9a58b161
0feeb3ce7e
0ffd579a67
0f26089b1a
0f1e0a625a
0f44b54606
0f3eadc831
0fcccf84c5
0f38e99242
0f717bfa6a
0f41108397
0ffd54e227
0f1f0b7c06
0f6583741c
0f98700f38
0f807201fe
0f8c3dee75
0f798b1a34
0f000742dc
0f1d7c17d2
0fc48b30e6
0ff9a29299
0f9261beeb
0fb058f5a2
0f287fd5be
0f5ce20655
0f58320664
0fec3f63e1
0fb0d85762
0f167fa76a
0fd3856033
0fd26e941a
0fc5d4140f
0f1c06853f
0f436e63b9
0f105efd06
0f75f1c5ba
0fec1ac957
0f511c3b7d
0f76b63096
0fafae5db3
0f2359b0f0
0fd0efc2f0
0f10c9930d
0f47e50a36
0f1b0c60a8
0f8d752894
0f28ac8ce7
0f625f20a8
0f5d3a6fb2
0fe3d65afb
0fa5912c7e
0fc26e6ff3
0f88a086ae
0fd007b56a
0f87b99d1c
0f8aaeed3c
0f4e08b0ff
0f3444447c
0fdeea3767
0f0262868a
0f3479b017
0f9bfd2904
0fc4e91ddf
0f9ef9f9f8
0f90a6b1ed
0f59ab863f
0fa86a8462
0faeee6dd8
0f01fe1bc5
0f20a6b47c
0fc04fc774
0ffe79c26a
0fe7accbd8
0f68a896be
0f17fbd9a9
0f136430a3
0f01b28864
0fe659dab5
0f531a4ddd
0f27673792
0f4aa535c8
0fbf949563
0f8579672c
0f4881d547
0ff172406c
0fc7c34207
0fc1812ee5
0f0268ad58
0f8f81516e
0f6bc7a101
0f78a9cff7
0f290c944a
0f2ba71537
0ff0b93b48
0f9558c30d
0f59586ac5
0f7e224f57
0f1c254ef3
0fa01b98bf
0f5e16eb28
0f1142c202
0f3158c15e
0fb7847fea
0f15789c7a
0f3b5fb96e
0f8124f355
0fd12605fc
0f9162f49f
0f7d8bcd77
0ff5b19bc0
0f96009727
0ff254f598
0fcc3aa56f
0fe561bf45
0ffb948a49
0f21abdfa8
0f1cf6f6d1
0f1b3c2732
0f0da6fc45
0f329fdcf5
0f9132d859
0f7b0b72b8
0fdb2fbb9b
0fa82abef7
0fbdb81406
0fbc196383
0fedae5d5f
0fb67b8ca6
0fb90fd35c
0f4ade4357
0fa13eda0c
0faaed9364
0f78a41ea9
0f179bf705
0fbfe845af
0f2b7c6f1f
0f3f51841a
0ff47e4793
0f00a00f89
0f2987d303
0f5fc37771
0fcaddc2e7
0fdcc6cc7e
0f790ff656
0fcec3b84e
0fc7974f68
0fda6090e9
0f2442c0f6
0fbae94794
0f564d3979
0f3f55f212
0f4f2e89f3
0f6c023dd6
0fdc77093e
0f0cb6b7c9
0f8eb1ee8e
0fbaac1f38
0fd771afd2
0f877e4214
0fad3a01a1
0fd137d26f
0fbaf25ddb
0f5daf52c8
0fbb67cb5d
0f1a4ecdc1
0f3b417158
0f8ec0831b
0f05ea57e7
0f74f42d95
0f378bd464
0fd260ac09
0fb5fbb12e
0f589434f9
0f6d308e1c
0f036b089b
0fbaeaaf75
0f8812a40d
0f8ee29946
0f13e00a02
0f7dbf3b91
0f3f027e1d
0f0a237863
0f68869add
0f58b2c940
0fdbd265b4
0f54bef415
0f24a380d1
0f9f5d11ea
0f882b35d8
0fac15b3c8
0f8ae5586e
0fc5814b0c
0fd763e675
0ffbca3d9d
0fbb2239fa
0f7a383a6e
0f60dec509
0f0de0c033
0f26a285c7
0fefe1817f
0fd921dddd
0f803e3023
0fcb2de81d
0f32e10378
0f50b0f485
0f6b7686ee
0f5decfcbc
0f244bd748
0f2fa8b639
0fbc7ae2e2
0fa47c8f14
0f37a837af
0ffa02cf3f
0f93ab6f86
0f7fca4ade
0fdaceac2d
0fbfee4434
0fdb82d491
0fb33101de
0f458b350e
0fbb14dd6a
0f02d2758e
0f9af3588c
0fb6bdc48b
0fb0dfc666
0f58a6a784
0fd0ad36eb
0f02e86a4f
0f0345b3c5
0f1a568eeb
0fda9714ff
0f75b0ad30
0f2f748501
0fd8c53b5c
0f12b02a8c
0f283a3c6d
0f5b36b872
0fcb1b17bb
0f4892e5a4
0fb3142914
0f096a65a4
0fb58ca188
0faef7fa0d
0f27811261
0fb893aa9a
0f4db5ec90
0fe4469cf4
0f9cb019d9
0fca218b12
0faddcfcea
0f513644c9
0fb01b9c46
0f6418f56f
0f3988eceb
0f57a51b9c
0f26938dd4
0f248d024a
0f6e724a1f
0f7d08c5d2
0fbf4d72e3
0f5cf5e9df
0f08a1779b
0f8d34234f
0f2deb44cf
0f3ae6617c
0ffca01df7
0f0591443f
0f4d592f1a
0f3c99cc9a
0f82728403
0f5d615658
0f4434bc8e
0f27628980
0f78b18a95
0f65a1c72a
0f5dedd582
0fee772546
0f4398cb45
0f5459fb8c
0f6f901e8a
0f76feaa1e
0fd5e8f28a
0f4d071720
0f3d673c6b
0ffc669270
0f3bf06f49
0f70b13070
0f2dd10b1a
0f122d3c31
0f814d2a8d
0f490ff480
0f2675de81
0f181e7f50
0fba93fa64
0f026ec3ef
0f1441abd2
0fb3656ba4
0f49c80b87
0fb0f3e975
0f9a0a889e
0fc52f60e6
0f0edd0d86
0f9d50352d
0f3c95d000
0f3ae42d88
0fd2e797d4
0f70c50454
0fbe30b16a
0f46601d4a
0fabdb39a8
0f80bd95bd
0fd5109a55
0f6cb6e409
0f3a904749
0fcbdf033e
0f1b60a1d8
0f3c2d7e77
0ffc2ba13b
0fecd3489a
0fa58ae26e
0f57e9c13c
0fc995516a
0f32c6dde9
0f0eb3cc48
0fbc0d539e
0f2b0ab89d
0f00a7476b
0ff4def6ab
0fa65868f2
0f1e7b026d
0faa51840c
0f1d8611c5
0f32bc1df2
0f2fc0abad
0fcfae23a0
0f9291d771
0fdec6a66d
0f771d4512
0f4c40291f
0feedab365
0ff7e66d1e
0fc67b83bd
0fafc730d8
0f490c33e5
0f73171953
0f95d4c83f
0f882a15d7
0fc11aa538
0f3fe5fc1c
0f2fa38e12
0f1afe9983
0f9210aa2e
0f038f84a4
0fd6b15e85
0f7e3c0639
0f689c477b
0fc121b12c
0ffad5ba53
0f829c3d8d
0f75ce7dd1
0f3223af58
0f5b0fb762
0f4325c1b3
0ff2ee17cb
0f1e6e5c25
0f41750011
0f149dcc85
0f4b75fbb1
0f5a5872f9
0f04ede056
0f16ad4099
0f3072c15c
0f3d180499
0ff1c3dba0
0fba344d93
0f07496464
0fc7d6a33f
0f811c5537
0fcc393644
0f37aec277
0f113cc4a7
0f98ff0e22
0f89e71cd7
0f4984a430
0f51113e1e
0fcecec120
0f904e2894
0f1bfbf2a8
0f5580458f
0fb4cea84d
0fa6cc8173
0f32fb51d8
0ff75aa519
0f19d0e7ba
0f0b37fe13
0fafd5d42c
0f558a64d4
0faa11b257
0f56cae718
0f2e0dadea
0f57ad64d7
0f9e3fee16
0fde52772c
0f5f80f991
0f76d5ae14
0f71e81da0
0fd9eb8d56
0ff5da9ffb
0f37690e18
0f07895ba0
0f123a761e
0fa733f8e4
0f8d80902d
0f09d0d041
0f65fd360f
0f1aca54c3
0f88e49111
0fb965a146
0f7b1cc022
0fe33b3b1a
0fd9d3c444
0fe9ba5c2c
0fda6c20ae
0fbb97b765
0f179b3413
0fe95e5a79
0fe0096245
0f2b9b1db2
0f2ca65a06
0f8d1fd83c
0ff5354cb0
0f32b787f1
0ff076958d
0f683784b5
0fd8957419
0fe860ea87
0fc4248ea7
0fb37036e1
0fea7e7854
0fd02480e4
0f95a7d993
0f04381cd3
0fc902735d
0f91c0fc5c
0f294363cc
0f5d23ae6e
0f8f688026
0fdb914097
0f2f99a396
0f0de14fc4
0f888ca4ba
0f61d777b3
0f4acd7b08
0f207cc951
0fe69e194b
0f6ea760b8
0f78321760
0f7a05d747
0f05dbf502
0f8f1bbb17
0f7c43a5a1
0f5f6f379e
0fd262ee98
0f030549c2
0fbb16bae6
0f3970ba3c
0fe28a6052
0f59db0d84
0f9f0c1400
0fe7c9ecc7
0ff447f513
0fe9a2a8b5
0fc47d19eb
0f4c83787d
0f84e5f667
0fe51b6174
0fb9134f24
0f06a9a075
0fb91377b2
0fb53f0c1f
0f1e252419
0fb032ef87
0f48dcc2c1
0fe8a5cbd2
0f05f8e706
0f1ecfbedb
0f199e1ca4
0fd7ddb44c
0f764e936b
0f8d10e94d
0f676417df
0f2c0ce394
0feef5c77b
0fc42fe930
0f6edde7ad
0fb2b8265f
0fb71f73cd
0f243ae66f
0f63b3caa2
0f16a4fc7a
0f24bedc8a
0f8c431faa
0f43fd5702
0f58a35e81
0ff6151c56
0f4071f02c
0fb8b17314
0fa0e56dd6
0fa1de2772
0fb9ccea07
0f50629186
0f01284b30
0f67599126
0f2c2cdf0d
0f16ae28e6
0fd4372917
0ff144a020
0f2ca84ebf
0fd029245c
0f0450e502
0f223778ae
0ffe88b2ab
0ff32187a6
0f36050a4c
0ff3ddc7bd
0fb08295e0
0f49ef5557
0fc2aa4b0a
0f54976ee3
0ffa35a5a4
0fccac1ee9
0f0ba609ce
0fc1050ddf
0f56b6f113
0fb4ade9e4
0fa7a1416c
0f29a9e27c
0f830f8563
0fa00c2515
0f707bda41
0fa8ff1f54
0f3e416082
0fc3a35603
0fca8d7352
0fd75454b1
0f0f63b765
0f86960b43
0f1af62f2e
0fcc43fe2b
0f2ff4ab4f
0f995e8768
0f703b7777
0f76ae8158
0f134122b1
0fc4a0d64a
0f687ba1c9
0f8faa4fce
0f5f5bd102
0f90bce9b8
0f7be3a463
0fe1903cdf
0fc48f3649
0f1f89681f
0f4d20e9c7
0f4de3a6bd
0fa440cba6
0f5106edd9
0f10da5a60
0fe593f228
0fbc421484
0fc42b2ed4
0ffe79abbc
0fd30091b6
0fda30bcb8
0f1e8bd4ea
0fff3dba2e
0fff836ecb
0fb7f0bbf4
0ff5201334
0f99905bc0
0fdd81e99a
0ff21883ef
0f95f421fc
0f23bbf2f7
0f31e06583
0f341a7a90
0ffbf138dc
0f272f55fb
0f9a620b56
0f74cceb48
0f4221cf36
0f0a50da15
0f700f8267
0f39828a9f
0f656830d0
0fee69ee53
0f497e01d5
0f22087f0f
0f64771e00
0f380c27be
0f6c7dd835
0fe4e07ebc
0f5ab037a5
0f7250f44b
0f1a7ea4d4
0f4344e2b2
0f18988e73
0f5ad09beb
0fc17833f4
0fa2fb8b46
0f8ade9218
0f3f6a18e3
0fc8ef6c16
0fdb36c78e
0fedcf3189
0f9cbef61a
0f0bb6aff8
0ffbb26fc1
0fed5c6255
0f05d53326
0fbf880bc8
0f0de70df9
0f9d6213b5
0f4f7ed4fc
0f604a3a0f
0f5c5d3b1c
0f16942c65
0fd0326b4f
0fca1f4659
0fe3830f42
0fd1e68471
0f99a99ee8
0f4fac3053
0f2f746726
0f8924dc9b
0f0dab9f5c
0fafb0c2b8
0fbce52b12
0f7511f001
0f1ba3c050
0f3a755163
0f74f29b1f
0fdb272381
0f460dfa6f
0f664cb8a1
0ffbcd3628
0ffb2a5739
0fa4f1ace6
0f3580efbe
0f0eb096b3
0fd7aca956
0fd6d92e3c
0f19d6d024
0f0a7a8036
0f85baf573
0fa294cd7f
0f765c8ced
0f9be73eb9
0f1b8956c6
0fd8b7f0b8
0f1fe19a85
0f09d5c6be
0f31ce2cb4
0ffd6b3778
0f28a9939e
0f70c8b775
0f5a006ee2
0fe1462db7
0f65983c1c
0fe96fe0f1
0fae668c39
0f90311e70
0f7a0849dc
0f7e9456e8
0f97a911d7
0f64628704
0f4f067f3c
0f17f2176e
0faa2cc307
0f3c4b6b2e
0f5fbf9636
0f4ad6a729
0ff6d3b7fe
0f4de40d0b
0f36aab514
0f5c73a86d
0f8bc41b13
0f3f025062
0f65bc6cfc
0fc0e3643b
0f9637074f
0f3e6a0e61
0f16b028da
0fd7b1b15a
0fcc5006f2
0f3c403d43
0f8af7fd23
0f24484276
0f003729e0
0ff16ab95f
0f934c7e90
0fc8365208
0f04e2c7cc
0ffa79dc15
0f1b1b334c
0fc91ee064
0f0c6175f3
0f1e13ab43
0fb8d969ca
0f55921281
0f047f9983
0fd8698fe2
0f068ec5ce
0f7961909a
0fde13d346
0fed3dd93f
0fbcbcd07d
0fbd3e28b2
0f61ade093
0fe4c5c2d6
0f0cbabacf
0f3a3da28e
0ff7361550
0f48f0b714
0f830501e3
0f6ef0ddd4
0f30fcdd62
0f038ab7b2
0f822a5bd6
0f156fc665
0fc35f8d5c
0fbc7bb336
0f9227f70b
0f754cd2e6
0fba02b6ac
0f0c1691bb
0f7b451fd9
0f08edf89f
0f8f9fe01f
0fbf1d5ed9
0f0885d097
0fbce6b72c
0fbf3c8a01
0f3cfffd71
0f35670bbc
0fcff7f000
0f721446fe
0f6cd11b6b
0ff47bc951
0ffd02a351
0f43342494
0f845ef6ca
0f00f81e66
0f3c821d00
0f0a9b2b40
0febd22cb9
0fc477a200
0ff37f81ba
0f1aa0d7bc
0f290fd5a2
0f6ab7465e
0f65c4aa7f
0f8422db82
0f19b9242e
0fc0f302b2
0f8abfc7a0
0fc733e7db
0f4ac9c6b6
0f122e75f3
0f1a7ec1c0
0f9ba90366
0fe5d9b22a
0f10e408cf
0f95341570
0f59198923
0f1c5a0c45
0f35557a81
0ffea086cf
0fd5c8561e
0fa58f1b64
0fbde7af0a
0ffdb2a41d
0f87334529
0f3d819b84
0f40fdc02c
0f1f8b5131
0f13fb149e
0f4155f63e
0f7bafa710
0f24caa780
0faca64f7c
0f98e0c555
0fbcef7a17
0f7b20726a
0f755bcbec
0f94acdf3c
0f45da6e0c
0f6fe6400f
0f4b838e7c
0fe9d40013
0fcd41df22
0feb4b81c1
0f8f28ca39
0f8737058a
0f8eb500a0
0f6046d8b2
0f98e96ae0
0f2c9af6ef
0f7bce7b22
0f39a05026
0f0a245b36
0f93c3c19d
0f0e1ff2c0
0f1238a880
0f0bf41ff1
0fab5091b1
0f4dc4bce4
0f96b59428
0fcc1dd442
0fe8cfb72c
0ff6f81003
0f87d11ca6
0f9cbb2774
0f21cdaff4
0f968d83d0
0f40767ded
0f3f1ae3dd
0f972abdab
0f9d523abf
0f6d2076b6
0f5fd01836
0f3841039c
0f6f06bb32
0fe1a9904f
0feedf9193
0fc441137f
0f7eee3af3
0fdec2a2ec
0f82b3ca8b
0f74d97dd7
0f1e8e56a7
0fe01edc4c
0f18679ebc
0f63a75e28
0f8ec9ef24
0f1e037669
0faafbe204
0f305580f1
0f0255c862
0fa44980a5
0f3250cee1
0f8310d277
0f96185778
0fae05c87b
0f5a957a5f
0f500ec23b
0f2a16809a
0f4e42b373
0fb52033ed
0ff16e5775
0ffd078e63
0fc19265bb
0f7664477b
0f4c908253
0ff56dd5da
0f117889c4
0fb7c96295
0f0adb71b4
0fc61efa4f
0fb61bbdf6
0f41e46b1c
0f77641a62
0fc9e75c4e
0fad47b679
0fe3d47c22
0f469d6d89
0f45088a0f
0f6f4b8735
0f884ce482
0f042e3fb5
0fb7624839
0f58f10f48
0f515a2515
0f5012e76f
0f582513d4
0fcca0122e
0f3e46fbc7
0f814ef2e0
0f166a4f0d
0f0efe543c
0faf227bbb
0f6182d33f
0f4e32511e
0ffd65ce10
0f714866b0
0f508d329f
0fc6835fca
0fefd4abc5
0fcd4d1dce
0f9ff5818a
0f9beb8d04
0fc84f466f
0f7154b4f6
0f4ba6e8b9
0ff220a335
0ff4484514
0f7a6d3e1f
0fa603c65f
0f304e76a8
0f5d10f05d
0f97fa6132
0f52410d0a
0fdc32a76a
0f0c1a5ed1
0ff5607211
0fd0aae68e
0f0d85cb4c
0ffc9bdff4
0fe053e879
0f01321268
0f56d20a3f
0f95b1d2bc
0f80d44e82
0f9007240a
0f80bd0830
0fca7a557c
0f4108e6f3
0f7227bee7
0f57756df6
0f95babe3b
0fddc99395
0fb7eb798c
0f678d14ad
0f123376c0
0f449810ae
0fda978c2a
0f757fc253
0fb7543359
0f080439a0
0f4c32e759
0fc4172c70
0fa53ce18d
0f8e129fe4
0f2f1b1450
0fe8b1516c
0f8a39829e
0f0ccbba64
18f0000000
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
