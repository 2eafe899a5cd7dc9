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
0faae292c4
0ff03dfe30
0f9a22386b
0f4a730e65
0f431d914e
0f40cc0e31
0fa4b9a2a8
0f72a321f2
0f440aa147
0fd46cd3dc
0f4f34a50e
0f257cd3ea
0f45f02aee
0fa64447f9
0f06231290
0fc660fc73
0f3705904d
0f33dc72b3
0fed6b69cc
0f500b0cc7
0f3f0a806f
0fe11b3eb1
0f65c140d1
0f2e09b112
0fdfd3b079
0f6d1721ba
0fe659090b
0f52c2028c
0f0e2bd3d5
0fbe8d520a
0f89c45de3
0f46e9e195
0f9873904a
0f857a3d1f
0f13a0acc5
0fa1047b91
0fbfb58211
0f7543481d
0f9077c54f
0ffa72d5f2
0fd933f2fd
0fe28a0732
0fdf61c51e
0f08ea0bdf
0ffeb61842
0f7c3edb4a
0f00f3776c
0fd1d2beae
0f53c16e9f
0f7b26ed77
0fba8dd57f
0f241f1883
0f3035f719
0ff63a209a
0f4bc0c31e
0f437320f6
0f96bee50e
0f8d934fc1
0f20c68d53
0f5137a5a3
0f61a471a1
0f880296f5
0f71a1f216
0f881648cc
0f40d5823d
0ff3fe81ab
0f8d53053a
0f510867a5
0fa400b08a
0f51831a00
0f1107462b
0f5c8267fe
0f6dca3bb5
0ffadb531c
0f96f33e9f
0ff4c8dc90
0fc6529f3c
0f51b5a640
0ff002c141
0fa314ed97
0ffc84de31
0f92e0ad00
0fae4755b4
0fadb25ade
0f0998d0a8
0f70e22ff3
0f13737976
0f9dc028e4
0fa5a4d43e
0f0fdbd3a3
0f4a514ca3
0fbdcf6efa
0f8b318379
0f41438682
0f413bdafb
0fc9c9d170
0f6a55064c
0fb7946bbf
0f1675a2a4
0f688ee0fd
0f35ac8df0
0fe842e4d4
0f3e8eb44d
0f8213a9a8
0f046faaae
0f329243db
0f21f68f6b
0fc8a557b5
0fb7ab44ca
0f8676d593
0fbf57af97
0fd66cca2c
0f0337a15e
0f20329e07
0f41788b3a
0f698cf4d0
0f0605206e
0f1dddd09c
0f01c96a86
0f9257bb80
0f1404a33b
0febd323a8
0f51fc3330
0f6cd23205
0f3c4932a7
0f87205d29
0fd714e5c9
0f86979170
0f82b5d079
0fa986288f
0fad107877
0f751747d9
0f9db4bb08
0f695284f4
0f4e0e8d27
0f16bdad47
0fb82121f4
0fd898b58a
0fd18c1e92
0f76c75cce
0f14871020
0f604c53b5
0f803918b8
0fcd8483f5
0f1149bb2c
0f5bd6a4f0
0f2b6ea025
0fc79ee1a1
0f9c4994dd
0fffcb9887
0f3756b53b
0f058f4047
0f44d09085
0f680ce0c0
0f092f9ccd
0f8d1ebaa0
0f19ed5c16
0f15e46cd6
0f001c4b0b
0f8034f43a
0f2033115d
0f6eda15b3
0f8ff4a56a
0f319e1f5b
0f2509d1ba
0feec96c83
0fc2526639
0f9276c025
0fb33a91c8
0f536036ad
0ff9157eeb
0f2133998c
0fc6d0dccb
0f92ca1b5a
0f5171f5db
0fcfbb16f1
0faa4958cf
0f30630478
0fe1eef5e5
0f8022af92
0fca9083ef
0faeceab02
0f959ce4e5
0f13da3e97
0f61725113
0f702a15b9
0fbfdb2822
0f367dca3b
0f58e0d942
0f04068cb1
0f1f918df5
0fde336981
0f9fd92fd7
0f124421a1
0ff163d81b
0fabe91824
0f24705f6e
0f7ba0b43c
0f620d044a
0f8177c769
0f8bd36ddf
0f52857d96
0f3e758e58
0f32d5b38b
0fae90ac76
0f59a66c0b
0fffa33fbe
0f8849d941
0fd195fe3a
0f2e6f8c8e
0fadfb7fc1
0fde224809
0f80b476f9
0fa6d3a85e
0fc03cf26f
0f602f455e
0fdc514554
0faae807eb
0fd70eb3f5
0fb5806242
0f813ed6cd
0f802b9237
0f66a02aa0
0f4952e5f4
0f1ab7b839
0fe38d98a5
0fe97b8042
0f3e0a98a6
0f499db24a
0fadd5ef57
0f2615f51a
0ff1743d68
0fc796e6b0
0f5148832c
0fc6cf12d8
0fc0f9a707
0f6dfc8c5f
0f2dd3794a
0fad75b39c
0fa4d3cb69
0fc993947d
0f268f4379
0f77144c98
0ff79a72de
0f83257075
0fc649ad89
0f72fd99c5
0fa3108537
0f46620c7c
0f83d163de
0fab72d462
0f9adf42fa
0fd0f9dfc8
0f191be529
0fda349c6d
0fed04ecb3
0f38a5d585
0fa950979d
0ff23af080
0fbcfda86c
0f29223e90
0f699a43b4
0fc19c8a18
0f26be6108
0f3612cc6d
0f32446e7b
0f68927702
0f1ea342e7
0f53f00e5d
0f942858cc
0f689241f6
0f1d42eb09
0f1b64a584
0f6228e210
0fd7811d1e
0f843b2770
0f19ee2d99
0f047823eb
0fe49134fb
0f002a94c5
0fc57c804a
0f5a1d2db4
0f300bca36
0f3a0f6b5d
0f2c2ca051
0f05ab3155
0ffd7c7381
0fb8c35dcb
0ffc755d52
0f0c14f3fa
0fa17d252f
0ff27ac52f
0f59ee61d3
0f76fdf61c
0f8174c5b6
0f3b094f9d
0f13906507
0f9455e7bd
0fd1d796a8
0f226f91ad
0fab057194
0fb0debca8
0f3d2dc098
0f23e1ad66
0f7753c8ea
0f00e016c6
0f5e809ca5
0f6a4dce93
0fc00319dc
0f85c2d70c
0f50a1a4dc
0faa22724e
0fd29d3c2f
0fa6081b0e
0f8de58c5b
0fbbb6317e
0fb2f89251
0ff89e2c5b
0f7bdf1b01
0fe7b187ee
0f6e900d76
0f9175cffc
0f5b74a8e6
0f331954a9
0ff26f80cc
0f0c763a64
1f41cb5d7b
0f00000001
0f61e02010
0fd7ac4c4e
0fc0feb28f
0fa46ee87b
0f687fe250
0f782224b0
0fb9a3f5e9
0f649efd1b
0f281ef319
0ffe7f0554
0f5ec773ec
0f11004945
0fedc7bc20
0fc82e44d0
0f0ac8feba
0f71bceaab
0f1b009294
0fe0b52dbd
0f4d856e45
0f16a3cf44
0f2d2f1d26
0f6a71f4d0
0fbd6fdc7f
0f50108fc3
0ffc6ff129
0fc0da24c7
0fe08b3c15
0fba7ba7bf
0f116a5539
0f910a3900
0f338fee89
0f90594133
0f4b2828d4
0fcf788bf1
0f05da978f
0fdbbd5f4e
0f8ed12021
0f2f68085b
0f9d8dc1c9
0fe66df138
0f425e887e
0fe27f607d
0f9c1499a9
0fa02cc946
0fdc106676
0fb4e258a0
0f0b6cd8a1
0fe1f4af09
0ffef3bdbb
0f420ca1d0
0fdade4c01
0fa1125542
0ffdf94027
0f75ee74af
0f4c9e98f8
0f49d84cf2
0fd367f962
0f06dbeddf
0fe842732d
0fbeea8a43
1880000000
