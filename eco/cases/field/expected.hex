0f00000001
0f67640028
0fac2cec42
0f64000000
0f0168ee3e
0fb0000000
0f0165b804
0f002b7d3f
0f17550584
0f13e05fc8
0f710cf2ab
0fc8125317
0fba76b415
0f9585664e
0f292a287a
0f91435c03
0f8e17f344
0fbe241596
0f37159955
0f363a79a9
0f941c13b3
0fb7487792
0ffea0aa82
0f0240f08a
0f86eea720
0fc6ea1ba1
0f71e02bb7
0fd2f70fb4
0f0fe57483
0f0bd86709
0fcd12696c
0f1fdd9948
0f01c46eb3
0f647b200e
0f3716fb81
0ffbd0e249
0f5b35487a
0f973a19c8
0f63974296
0f553700d3
0f4bbd63ad
0f09f0339c
0f37f80977
0fc94694b4
0f2886c8a8
0f401501c1
0fb265634b
0ffcf5c7ee
0fe22c7f27
0f840148d2
0ff41a3aab
0fffe4c997
0f492c6d19
0f622b7a64
0f917e3019
0f125b5127
0fda2d10ae
0f6d0730fd
0f1609c377
0f6b33f598
0fd0a43fad
0f2feb9275
0f256e1f0f
0fa3cf32de
0fc9570806
0f0c0203a2
0f39da5271
0f53b4469a
0fad24929f
0f328f3789
0fc63d949d
0ffaf623f4
0f0244e942
0f723a6937
0fd3e7d75c
0f3c5fcfe3
0f34969982
0fef1faa14
0fb2b49c00
0f8fbe5d3d
0f62b316b5
0f33b3c022
0f5f251236
0f7feab211
0f58c18c7c
0ffe92fa36
0fb31f5ae8
0f54bc8e5d
0fcbd254a5
0f195632e0
0f2c0ec797
0f1f7e6616
0febf805ce
0f681271e2
0f5e5582a7
0fd8aa7f25
0faabb8280
0f691e2749
0f30182fc0
0f115629a9
0fe38e0746
0f3e276bbd
0f56426bec
0ffa9428ce
0fb2659fe8
0fa45615ad
0f3fb3f8c7
0feedb8ed4
0fc67b3e72
0f1a276d50
0f4f726099
0f28b82aa5
0f55fff860
0f4c9abef5
0f77b50743
0f238ddef0
0f04808a14
0f74367d54
0fa52cbe44
0fb8deabd9
0f8b76f342
0f12b8ca74
0f46fcf78e
0f152405d8
0f07ccf02d
0fb05ad17b
0f28f8c032
0fc998f4ae
0fa8e8af45
0f9dac0cfb
0faf4d9eb0
0f5f421881
0f35fa85ee
0f4e4e0502
0fe6fd3e95
0f7882991a
0fb25f4e48
0f30ab518a
0feb77230f
0f3b1ca680
0fb1ca0585
0fad139c17
0f5aa7a370
0f05533040
0f4f23df04
0f773ab17c
0f37ad5475
0f45a11ebe
0f8cd2ec95
0fbad6440c
0f824f66d4
0fc3046ec5
0f63269491
0f1257400e
0fb8a7abe9
0f4416d995
0f5c258c0c
0fa75fa991
0feccbbb87
0f650b4dbb
0f9853e713
0fa6ddfe43
0f61c0f1e7
0f4b8d5333
0f5cbdd610
0f8b85db71
0f1292b7ff
0f597df814
0f289d99f3
0ff7a905d6
0fda2979ca
0ff562831d
0f26bb19bd
0f876120d3
0f0b44753c
0f19851f39
0f573ecf71
0f8394b819
0fcf573175
0fdf83b4e4
0f52ae97e3
0f86efaf82
0f982ab945
0f1d4bec79
0f7d9376c8
0fce618c3b
0fa126d129
0f9b34439a
0fadf9cd05
0f525fb088
0fc963227b
0fe37f91ba
0f21e5bb67
0f0120cf2b
0f33bd9c39
0fec71cf6f
0fb04b6e61
0f5f541970
0f369fe5d7
0f52891942
0fc170e312
0f0f7bdec5
0fc9ba61e9
0f4387476d
0f148fe84f
0f9114e081
0ffd464597
0f40e9c183
0f4319b45f
0fd9d3e460
0f8c965091
0f91d442c0
0f0f0e7174
0f32a9dce1
0f989b714f
0f3c968aab
0f43dd0b7e
0f7d6cf86b
0fca8f9ddb
0fc58edf75
0fe07a8602
0fdf21ddc0
0f64f5d6b4
0fa9bd6075
0f37a30060
0fb88d8833
0fa12ed0b2
0f9395ab2c
0f22a598e8
0fe6d53f3e
0ff6feb945
0f14ec0a13
0f6489393e
0f20ab4e0c
0fb544eee8
0f9fb44d27
0fbb26c27e
0fb49f9e5b
0fd3ee7c24
0f5eecb580
0f04e79f76
0f9a84bdab
0fa7487a3b
0fe9abb1d7
0f4d7cc921
0fb5a29b41
0fbb05fa01
0fd180ad76
0f8cab954d
0fae5dc324
0f28264b0d
0fcb4d66bb
0f85bdb76d
0f5da25aa6
0ff6ce56a7
0f3a48d3b2
0f7e2ce447
0fb5a1e22e
0f4e2a2e04
0fe7c9d29e
0f1e82f1f2
0fb85ffa17
0fd247196a
0f776f9875
1870000000
0f00000001
0f61e02030
0fd7c85686
0f6cc32fff
0fff79ffff
0ffff668f9
0fb6ab02f4
0fe487ca12
0fd6e09b27
0f4dfb6883
0f9b2024ec
0faf7c5a30
0f18cf330b
0fb81cdd44
0f4539bc20
0f28f36366
0f857de041
0fe7c0f8e9
0fcd5afd94
0ff2ebab97
0f91047357
0f75d0b188
0f15729897
0f024d54b9
0f084a7af0
0f5a59335e
0f39075bc5
0f3e7e67a9
0ffe60b08d
0f808ac7e2
0fcb23b80f
0f1f3dc006
0f98b99501
0f880d1e5f
0f2f28944d
0f4af953b0
0fb7b7e9d6
0f857efb01
0f0b5b7cbd
0f248f7d2b
0f517bb22a
0f458b0b0e
0ffb480ce5
0f4aa9c8a9
0f295f64d2
0f3cd0d93c
0f9343d969
0fd858f862
0fde0cf17c
0fd2d15124
1880000000
0f00000001
0f01a81005
0f1afd8a21
0f1e0ec4cb
0f704ebbd2
0f5d66eead
0fc3c2ab4f
0ff764cabf
0fe325dfaf
0f18f3dbb2
0f9f1fb933
0f91b18798
0fbea3f980
0fc1ef5150
0f56f2e466
0f319f2039
0f945dddb4
0f77404d7c
0f3d229129
0f101ed3f5
0f04661aab
0f0f9793f0
0f54886060
0f18efe4c2
0fe660cc61
0f77e51262
0f430059d9
0f7c25591b
0f85466ad5
0fe22168f9
0f670fc009
0f1ae7ba2f
0fd47babf5
0f7a1a3287
0fa6f5a290
0fafb4fdc5
0f1f1ad203
0f1691b23b
0f8705582e
0fd805a924
0f420ad9bb
0f16564c95
0f3d3557fd
0fe74e67ff
0fed3e1da0
0f262e278f
0f5ff37714
0f9b6c581d
0f787af831
0f8115fc76
0fb626eb09
0f58cfb4f2
0f4c64435c
0f95226663
0fd16b3e31
0f017473dd
0f36722665
0f3cb84397
0f2b8ecfe6
0f1a19ff55
0f418d57bf
0f35725557
0fe4dc051e
1f528cff60
