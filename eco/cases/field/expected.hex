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
0f98213389
0fd36eff21
0fb0e078f3
0fa5c6a999
0fae5eeb08
0f45c2edb8
0f89495cab
0f1c60eb14
0f144eccf9
0ffbd482eb
0f6d14baba
0fbd58a0c7
0f49aec66f
0f61d84834
0fc2d0fc4e
0f19851f39
0f573ecf71
0f8394b819
0fcf573175
0fdf83b9e4
0f52ae97e3
0f86efaf82
0f982edfc5
0f1d4bec79
0f7d9376c8
0fce618c56
0fdf16034b
0f01f70cd5
0f6fe39968
0f0b6f2b39
0f478d3bdf
0fcdc0aaa6
0fe6e70840
0f2419e566
0f77b3873d
0f8e39edf6
0f096dcc2b
0fea832e06
0fd3fcbaea
0f51232858
0f2e1c6241
0ffe05449e
0f3272784b
0f79790b49
0f8fec115d
0f9ac61fb5
0f94217a86
0f667060d0
0fd43517f6
0f74f91823
0f25942464
0f7510b003
0fc39c5d0c
0faa773866
0f26dc53cf
0f25a2aad0
0ff742df9f
0f5b3e1af2
0fa3e776f1
0f63b7dd78
0f1ea180b7
0fc8777019
0f3d75ad2a
0f6f581d4d
0fe8c0182e
0f23620ce8
0f4bb42ca4
0fe56acb08
0fa9663a39
0fb54fcfbd
0fbfae5145
0f3b0284d9
0f224e4f88
0f2ad3832d
0f513bba27
0fed22e9ee
0fc9b09fad
0f27e796f4
0ffb9f08df
0f4b2d6001
0f39e7dda6
0fa12f6ae9
0fd21e8efa
0f6aec75d3
0f5f32486d
0f68a6d06e
0fc17e8074
0f602b5da3
0f2ae5536b
0f9770c90a
0f0992c372
0fd359aee1
0f6f6ddb56
0fcb16a9bd
0fb395a9ce
0f9234ec9f
0f8b3911ed
0f68788b93
0f8a8b8139
0ff274a787
0fa0bc7cae
0f17fe85f4
0f91c65a9d
1fdbe61d5c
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
0f9104c10f
0f96bcf36c
0f5b258e4a
0fa212a6f8
0f1511f90e
0fc29be5f6
0f788eb78a
0f7c1b9e0d
0fcbb18b59
0f081dd9eb
0f3a6e2820
0f1f3dc005
0fbe9860f1
0f076cc50b
0f32a116a6
0f758625d7
0f49afd328
0fd05df602
0f16b6f97a
0f491efa56
0fa2f522c5
0f815cdee3
0f66901a1a
0f60530543
0fcaf90b48
0ff10194f2
0f4d0f65a7
0f6163e18b
0f7833c5f3
1f4b454492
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
