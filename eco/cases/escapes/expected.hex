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
0ffc87d855
0f3a161180
0f3974813d
0f58476f9e
0f6c7a7762
0f5da1b1c0
0fee52995a
0f4aa459d2
0faa95865c
0fbb67afac
0f33cd4682
0f631af1ab
0f8d91b5e6
0fa17475d2
0fb14aecc2
0fd72b8a75
0ffe332f0b
0f855ad48f
0f0cf0a265
0ff26f3934
0f5a510563
0f90031c05
0ff6f587f5
0f0950f9d6
0f27b64957
0fb6038a9e
0fdc5b910e
0f068f8447
0f00ef2166
0f157cc0cd
0f8fb5d8af
0f2102cfbd
0f6b0d3480
0fb96222ac
0f6866573d
0f6225f685
0f070895f2
0fc4acfefc
0fc979c61f
0f2b513ae1
0f0e2a0a98
0f4b8a0d14
0f8e1f4109
0fb422cd1b
0ff45c0a43
0ff5577c21
0faa4c5552
0f90e7de25
0f0dcfd574
0fac5fe2e7
0f320b35e0
0fdac3481e
0f79cec741
0fc22d6b7a
0fce1ca126
0fce7ea709
0fa72c772d
0f60c4d33f
0fce882e62
0fcf71c82d
0f1321c9eb
0f00370e60
0fae43dc26
0f6f82ef7b
0f2f0059d2
0f63b99415
0fe5d28ea2
0f8e3ee8ec
0f5b1b8c05
0fc81df1ae
0f30b226d2
0fcd64720f
0f6fef991d
0f033d0ffb
0f7c78259d
0fd4d9b0d4
0f2403397d
0f126443bb
0f3b786c82
0f168b0de9
0f848dabec
0f084015ce
0f400f7d54
0f3edffeb0
0f0df8a8b9
0feab05d5c
0f5e7443d3
0f61d4e273
0f802fb467
0f758fdff2
0f98ae3428
0f1e7b8f1f
0f3936e011
0f71a37f72
0ff9d90229
0fd77bcd31
0fbfd3fa75
0f371bf4c9
0fbe1b89b8
0fd0e374ee
0ff858254b
0fa1442f6a
0fc9db40e2
0f20948ae6
0fd57ee9c8
0ff8815514
0fc05ef9ae
0f8fe0c318
0fc498d449
0f583e9a31
0fc051f254
0fcb353f52
0ff35d8188
0f6a54ef3a
0fbde198a1
0f28daaa4d
0f8c599ab0
0f7675fcf0
0f365f6c5b
0f139e79bd
0ff6a228fc
0f7c5c5afc
0f0fd39aee
0f78a382e2
0fb1b1b618
0f4d8f1dfa
0fde8e93cd
0f3ed64811
0fba04bfb0
0fbb329f77
0f4a006f8b
0fc6e92668
0f95ba1f19
0f95f29579
0f2e590b50
0f73c824cb
0f66b63e2e
0f504604d4
0fd1b28837
0f0c77a79f
0f81fbd5b0
0fbe7a3860
0f1bed2bcc
0fd7c6ea63
0fef9515c7
0f8b7e5b24
0f3c3228ed
0fbde65900
0f02c5ed9d
0f0b1aa55b
0f1283b473
0fe1b6281f
0f56d9b965
0f7ec78298
0fc5c50c13
0f9cfb2d63
0f98b1e969
0f795147ac
0fad54366a
0ff5def2dc
0facb3536f
0f52c9a811
0fe653257a
0f050c8ccc
0f4bb58b15
0f5feb3cbd
0ffc942377
0f667e57c4
0f241f59c8
0f1721cbb8
0fa660f408
0f663ab0ce
0f512b565d
0f4f84d30e
0f13630602
0f19224c1a
0feb413ab0
0fbf858374
0fd15a700f
0f3881269b
0ff52d3def
0f18798b1a
0f17279a19
0fbabaf82f
0fa5891661
0fff734525
0f3324c37d
0fd75e9b60
0fd180ffab
0f7cb9c40c
0faab06ade
0fa0ea1a75
0f053249ce
0f4f09f3f1
0fd1518956
0f6bb392ca
0f0d62ea0a
0f078e0342
0f9fa18211
0f14a9c66d
0fe981a76b
0f9a45b498
0f87600eac
0f1398cc22
0fce1da498
0f76c77b82
0f7a4cee55
0fec531e5c
0f3d2d66ae
0f2b75705c
0f7de2c318
0f2a184882
0f14b4553e
0fbd8cb35d
0f292ba74d
0ff65c7ac8
0f39d3a63e
0fab0dc2b3
0f4ad9eaf8
0f8b34c9b4
0fd6706f2b
0f7354f1ce
0f704e7d8d
0f2c64ff63
0ffd96f515
0fc2f78829
0f0f06ca08
0f928e3ed5
0fb9e254c3
0f59f959f5
0f165cb8b2
0fa477d685
0f1ada73fa
0fa070c157
0ff6aa4ab0
0fbdb03b2b
0fc7dfb2c4
0f51f88af2
0f24181a9c
0fcbdbec11
0fdee5017f
0f7733c933
0f49fcf86a
0f42e26f09
0f264c5cb7
0f07f1c5ea
0fe0389229
0f0869703b
0f9b91d1ed
0f76e422fd
0f25059cc3
0fec716c85
0fdbebd7e5
0f8ab58220
0f9cdbf75c
0f4a4ac75d
0feb8a00c8
0fadf74b38
0fb1056ccf
0f4b0a81b8
0f0527e987
0fde30d177
0f371b2712
0f5e1b9597
0fda2deba8
0f05d276b4
0f6697320b
0f41d5540e
0fd12cf040
0f05a3f351
0f0cd11a3a
0fca975714
0f6b979e92
0f17182ce8
0f2114b6a4
0f4f6476bf
0fc955d9a8
0f15146fc1
0fd8502030
0f8411ecda
0f5feee043
0fe1e953ff
0fab2c236b
0f95f3b10e
0f67aa2985
0ff9b806e9
0f608fccfc
0fd360acfb
0f0b316143
0fdd5adf2c
0f59bf6b2b
0ff126bac8
0f65715474
0f3d196c2c
0f448277f4
0feea6f471
0f0e758396
0ffab59c07
0fe4cebcc2
0fd479dcba
0f0f3c8be2
0f396cfe66
0f116d136e
0fb4e644bd
0f1de94ec2
0f88ce37b8
0f2fa83e0b
0ffa65fbaf
0f066bdd03
0fc707b103
0f7d97ac01
0f5e8ae560
0fc345f2f5
0fb73fdadd
0fb4e26a9c
0f11605d74
0fa3ca09a0
0f34a3b3d2
0f1323d0a8
0f037f0639
0fb3a953e2
0f68986e5c
0fd325636a
0f67474a27
0f39f700f6
0f3e7d6c9e
0f06d94ebb
0fa4a35d79
0fa717eebc
0f9776d639
0f6a59176c
0ff8b8d7b9
0fd89b5277
0f2fdd88ec
0f0830c183
0f9408c883
0f28b822c0
0fdc2a5378
0fb9be60b9
0f4e8b8073
0f5bbab58f
0f398ea0fa
0fb61bbc66
0f4feda4ed
0facbfd1e5
0f1243bb05
0f8ed17dfb
0f097863ee
0f85ab6b98
0f72d4125f
0fd9668c12
0f0b111a09
0f1bc3970b
0f6a0a5094
0f9780027a
0f7ff8b1cf
0fae1d4d60
0fa6db8d9e
0f69b5bc38
0fbdac3358
0fc31ed8e8
0f57dc789e
0feda95adf
0f0fd37abf
0f3c518677
0f82d50ac5
0fbaa5c30a
0f19caf101
0f9b746d74
0f491c15c2
0f497e34cb
0f84088942
0fc3d8158a
0fa3d89e28
0fc08f9078
0feaf9c3aa
0f10839446
0ffbf0242b
0f021d06ff
0fc6cd600e
0f166523f3
0fab70f29b
0f9495bdb5
0f9d58d754
0f4ef13452
0f48dc08e0
0fa0b9c7f9
0fcc5ec7e3
0f4d222c45
0f18860bd6
0fbe04e5f5
0fb6e4f83e
0f3f5ef4b2
0f18ec80b4
0f10542931
0f00088f04
0fa337020c
0f1a434e9f
0f34a9f5b3
0f14d71cd7
0f8ae4b14d
0f7cc3e891
0fd3247422
0fbe812a35
0fd54c672e
0ff7dc8da8
0ff883d484
0f7b41d580
0fbcec2e1a
0f553a9886
0f4a524ba4
0fb3841d52
0f505e2a92
0f1c88d39e
0f8f15f69b
0f39443163
0f15bbba5a
0faaf67b96
0f1486ef17
0f95593a30
0f4b1ebaba
0ff586a2f9
0f573d00db
0fba767721
0f69d76623
0f818a82af
0f3e99f01c
0fb2006a3f
0f209523de
0f91c53d21
0f8fe8f8c0
0f0d6835b6
0f80361222
0f4da6805f
0fa6bd9f25
0f04447271
0f9190531a
0f69613558
0f0461abff
0fa8fe7260
0f1ca35105
0f02d871ca
0f977b7580
0fba08271e
0f60e066fd
0ff69230b9
0f1bf668c4
0ff24a88b7
0f2fcd47e0
0f9b421051
0f8de8185b
0f518cd26e
0f078e0df9
0f2dfbcb3e
0f5282fc31
0f4245a78b
0f89631b07
0f89206c18
0f1b8bf957
0f8ee1adba
0f85d6902f
0fa099bb14
0f1c5106af
0f4a2b195d
0f5b67c123
0f9ab1435b
0facd05444
0ff63c7165
0ff30cf846
0fd8900a3c
0fc09bd5d9
0f806c7e88
0f72841de3
0f21adaa1a
0fb2231a8e
0f5f198a2b
0fd1d8f8a1
0f89f28376
0fbdd5109a
0f556cb6e4
0f0a8df8f4
0f2086443a
0f3cdb7050
0febef4853
0f2afe15c0
0f7d7569a4
0f4d52c554
0f546bf4e0
0f9e64caa8
0fb4e9636e
0ff48759e2
0fa45e06aa
0f4ea1f5dc
0f4e7e4fa9
0fb5fbfb2a
0f37912a4f
0f738f3d81
0f35003d85
0f560ec308
0fe2997a2a
0ff32fe056
0f2de7b96f
0fd9d3bf48
0f9f80aa1c
0f4eb28ea2
0f890e5914
0f8ff76d59
0fb2fbf336
0f8f633dc1
0fded7e397
0f189bf0e6
0f95857445
0f1ccac2e9
0f3ae34b81
0f107d33e7
0f07fd2662
0f6d9e6c4c
0f30a4d729
0f9547ec28
0ff8faf237
0f1be83a4b
0f2c677f3c
0f261ff47c
0f6e6ffd8b
0f9eb3bbb4
0f2602bbcc
0ff46314fd
0fc71d7757
0f06400038
0f5aa61b48
0fb456f63a
0f60b03402
0f112013c7
0f39f782a4
0f2463bbff
0f0c1e4202
0fdeb6e229
0ffca606d9
0f4ea3b648
0fbd3f8a7b
0f910d8bc2
0f8dbcb026
0f22444fdc
0feed38da5
0f89e57722
0fd5eeb636
0fabe24d62
0f849d9ab8
0fddb47f1c
0fd74984a4
0f235cf4bd
0fc7da69fd
0f20904e28
0f942453fa
0f84ef9a12
0f10af6973
0f0eb095e1
0fc543a803
0fe36efbfc
0f1f9f6270
0ff74166ff
0fc275faba
0f1d143bcd
0f12d974f9
0f03760f39
0f532d8c3a
0f80b84f78
0fbd9aa1fd
0fe7901e53
0f22013de1
0fcd4e4063
0f7da79a3d
0fc360d59c
0f1a385e73
0f6f5d3b2c
0f4769a7f0
0fc099f25c
0fff6d934c
0f63938d0f
0fd7c1cc9f
0f84ce1a39
0ffad642aa
0fc6ed67e6
0f00a6a284
0ff2991e36
0fdb34f804
0f5c676653
0f5b2e8c77
0fb50788d4
0f92131aeb
0faee5a522
0f3599b3a5
0fd2e3133c
0fee04b122
0f99078b0b
0f66fe5db7
0fe1a3fb03
0f0c7f795a
0f44b6c51e
0f34dc6cd8
0ff220a7b5
0fb87be53e
0f9cea7cad
0f3674f39c
0fcf393162
0fb0e91e78
0f54d02480
0fe495a7d9
0fee433f10
0f23c84365
0f5d91c0cd
0fcad2fbc2
0f70121ec5
0f3b481888
0f62d97f70
0faf9c1700
0fee249f47
0f961c59f3
0f5a4308db
0fbaf7c8e0
0fc832520f
0f780d981d
0f5ff8069e
0fac3974ef
0fbc6a88c4
0f2b5fcfe3
0f626db387
0fd1a18aae
0fdaa5635e
0f01ec9bd6
0f85634756
0fda244b99
0f96382b23
0f57472fbd
0f73b9a268
0fd97b9c1f
0f65a7df23
0fc317d949
0f4ec9b751
0faf33002b
0f932272ef
0fb1f1c002
0f1ec089ff
0fd5acf2cd
0f84e4fe05
0fd53bfbd6
0f19c5b4b1
0f7b3b42e4
0f63581efc
0f833f3406
0fc0f6f77a
0f48c2210e
0f1f2c9dd3
0fdd269d9e
0f83aee876
0f9fc89759
0f5d2226b2
0f39e81570
0f7f29011c
0fb9b83b1d
0fe537a828
0f4b4f8447
0fc9a4fec9
0f374981bf
0fe12f18a8
0f65494faf
0f3a583898
0f853f5487
0ffaae04b1
0f46bd03e6
0f4245a1f4
0f5cfa71ab
0f9773132e
0f5d695d7a
0fbc833769
0f1650f221
0ffb95317a
0f8883c66e
0f98eb7df5
0fefc9c827
0f42561829
0f641c77a8
0f2cd131ac
0f945f57d6
0f19745c03
0f4c5c8902
0f3778aefe
0f88b2ac4b
0f219b8e4e
0ff6fc60ed
0fd14c4b3a
0f7ce6dea3
0faa1bb572
0f4d94a5b9
0f7402e3fa
0f35a5a4e8
0fac1ef29e
0fbac497f9
0f02e0ed21
0f2dd5ffe5
0f72d16c6d
0fccc9db20
0fa2dfab22
0f4584fd31
0fa220721b
0f2a74c9c2
0f4c8afe90
0f502a2475
0f771e546b
0f9a96ab0a
0f1993cc79
0fef60d69b
0f5abe66f7
0fbcbb310f
0ff8acc43c
0f6f80efcb
0f1b4696c4
0f8fdaeae7
0f9a4266cd
0f9548a1f1
0f7deaa0f9
0f6e179527
0fdf322ae0
0f62642f3a
0f6e16f6ce
0fce13ac20
0fc439d243
0f6a4251c0
0f29e14738
0f771ee6e7
0f9ad8e541
0f7795106e
0fdd910da5
0fa60e593f
0f228bc421
0f484cb9ef
0f06a6b4f7
0fa76a4c02
0f46dbcd84
0ff9703d1b
0feff6ff3d
0fb93dac8e
0f3450d4b8
0f61aac386
0f10d81e6a
0f2e51c122
0fe9db7e0d
0fc67b2fd0
0f84187240
0feec5c815
0f55356337
0f3d487df8
0f9c6e1397
0faafdcd30
0fe5e9bd89
0f52f38bb4
0fa5ff0cf3
0f3e21f907
0fc1339cc1
0f46dc12b4
0f18687768
0f97256921
0f00ea9104
0f3f87b23c
0fef001c06
0f11094497
0f861af270
0f3f4aa2f7
0fcc85d127
0f31015a73
0f509f646c
0fcffa5bdc
0f2e25cfb5
0f1ae34308
0f9337febc
0f89a1c923
0f1426c00e
0f63d0a457
0ff82a19b5
0f0167ce8f
0f136bf8c3
0f2898752e
0fb9581ea2
0fe560094b
0f597747cd
0f3ed55bb1
0f519672d1
0f60e286c4
0fceb109da
0fa7bf68aa
0f30251d07
0fae216eaa
0f4c8a134d
0f46b53429
0fa4784196
0f78e0c471
0f8b782182
0fec28fe68
0fc94d3892
0f06def5d4
0f9993108b
0f0e4cffe3
0fcac9463b
0fc717a2f2
0f9060d98c
0fcb5ad137
0faa7c2462
0fec2fe8f9
0fc0b03e50
0f9e00edfa
0f05863ff8
0fa1fbcd36
0f2a7b2a57
0f39a0d9b9
0f15f580ef
0fbe0eb096
0fb89c77cf
0fdcb2a5ee
0f0141d4e1
0f441fc2a3
0facb75870
0fc24cf9de
0f6ffcf9b5
0fb37ce7bc
0f85708d04
0fe128fb25
0fe27262f7
0fad89838d
0f8e310a16
0fa07c139a
0fa5153273
0fe83816ee
0fab400ddc
0f5c28c5b4
0f615024fd
0f421b02d4
0f18e548d7
0f7698934c
0f84ccceb6
0fd817130f
0f555f375d
0f765b7a1c
0f113c0820
0f7238a7e0
0f3ce8b307
0f47ee35a8
0fc7a17ead
0f13bf817d
0f854d47f2
0faff3f822
0f83e7e726
0fa740c12d
0fa2d5d1bd
0fca9812c0
0f9f41f969
0fd2d11ed4
0fa5b7074f
0f3e6a0e61
0f15048051
0fb5af7865
0fa4449e8c
0fe15e287a
0f8bd5effa
0f5f650f9e
0fd858168d
0ff30967f1
0f5f2198ce
0f442fccd4
0f11464fcf
0f95f4f3b8
0f314a3699
0fe6bfe7e6
0f98ff0a87
0f988a4d9d
0ff7635da7
0f61cda7b0
0f6c7575b8
0fb04867f2
0f9034786e
0f5e6691fc
0f95e314cb
0f7d7587ee
0f9b62d9f3
0f41f07a4d
0faac981e3
0f15dd5630
0f16b05506
0f9793d6f5
0f77810cf5
0f77df7a61
0fa38bd1bc
0f3a30a470
0f6f228b28
0f8c00105a
0fb4f2f923
0f82a41222
0f3c0aeca8
0f98d07766
0fb99b14eb
0ff0b179f9
0f1ccbbc47
0f2ccdd7b0
0f48201c8e
0fe479b93f
0f8fc9e01d
0f515f884f
0f367d385d
0fbce6b72c
0fbf3c8a01
0f3cfffd71
0f33530bbc
0fcff7effe
0f0eb556cc
0fccff468b
0ff2c5c052
0f01e2ad12
0f43342a6d
0f3085d2ab
0f3fdd9304
0f3e0062e8
0f054da1a0
0f7364c1eb
0fe1fc8d43
0f51343174
0ff5cbc159
0f2c661134
0f6cfd14e5
0fe65c4aa7
0fe5362db8
0f219b90af
0f7e079815
0f9455fea1
0fad5af3bc
0f221f6419
0fc5ca7b61
0f940fb6da
0f86c5fc90
0f83398066
0f467f03b0
0f8fb527fb
0f3456f632
0f3ee19bbf
0fb4ad1378
0f998639e1
0f5f96ab2f
0f564d256e
0f17c3bde7
0f83c45922
0f36dc239b
0fb8d8936f
0fb3ca1048
0f6f676b14
0fccf80e09
0fe3c7e7b6
0fc56dfc48
0f56f3df26
0f41a59ceb
0f325cc7d3
0f13bfb0bf
0f6bb2abdf
0f761b08ca
0fa4f0b549
0fcae455b6
0f322c1220
0fd1e082fb
0f30b64518
0f2b689fcf
0fd4887667
0f45a89003
0f586a7a7c
0ff73a7264
0fec59c14f
0fe9cdab49
0f21f13161
0fb928ec35
0f8ec1967e
0f14e8789e
0f5107d3a2
0feed3e224
0f9901fdc6
0f66c42970
0ffa6e7590
0fa9815ac3
0f6f0ba335
0f0adcd534
0f2c67f6f5
0f10fb855b
0fb1a3da0d
0f7586aa1c
0f0c1ab82c
0f57daaf68
0f2ff87c77
0fbb61682f
0f88fcd0fa
0f28665f14
0fcc2a6056
0f82ad4810
0fd5ac4bda
0f645ec1f3
0fb5826e10
0f32d15f4d
0fce95784c
0ffcbb20ac
0ff2a2e536
0f5ff371c7
0f174ac068
0f634fc808
0f9baf18e9
0fd78a27b2
0f7bdaff78
0fa17e8e2f
0f0882b110
0f70870c75
0fa018ab5c
0f80d36b36
0f8d3c6965
0f194f759d
0f50581604
0f44a47770
0f351ef554
0f2adf3a1b
0f24bbeed1
0fb99cdba4
0f8573320b
0f1e659106
0f4ff3ea7f
0f01155a20
0f944a7af8
0f7c494d30
0fd86cb81d
0f0287a841
0fce6e4b93
0f6a7fef36
0fef7d9012
0f26b8e6d9
0f0698b0ad
0fd81656a3
0fdb427eeb
0f90561992
0f6c69a4b7
0faf7f039d
0f439ac426
0f7240faa7
0ff0bb3a8f
0f001cac78
0f87a58459
0f8da5a804
0fed3de997
0f17a01830
0f2b6f1f93
0f28160eb5
0fee90118a
0f49a930bd
0f320c0ff2
0f72a16182
0fd33f4e32
0f511efd65
0fdecc2251
0fbc9fe592
0f9e4fc683
0f5fcaefd4
0fc3c5cd4d
0f1dcea9f3
0fb98a9beb
0f07d3324d
0ff0428c8e
0f75c66ec2
0f1822e4bb
0f6d0af0e8
0f2a28f680
0fc1c61d1b
0fc36bc6c8
0f7d47be00
0f7eb5c2b4
0fc264a482
0f1a15b865
0f4ed41834
0fbda3eac0
0fe41ba15a
0fec10887d
0f5699f937
0f97d2e3dd
0f35bbe8b7
0f94a07d0e
0f983cf074
0fc5ac069b
0f29d0ab25
0f11f5453b
0ff1d95491
0f2be20847
0f37a1913d
0fe33abbab
0f6fb807f8
0f2dff7aa6
0f4e4da090
0fea9496b4
0fa62ca238
0f76d328e1
0f08d0d4bc
0f61cac06a
0ff005d50c
0fd642010e
0f68026950
0f7ab6241c
0fe381cad7
0fd71d8c9c
0f368fef0a
0fbb4bc8a4
0fdcceeb61
0f5cc2c03a
181e000000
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
