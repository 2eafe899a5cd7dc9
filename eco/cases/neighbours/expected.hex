0f00000001
0f67640028
0fac2cec63
0f64000000
0f0168ee3e
0fb0000000
0f0165b804
0f002b7fab
0f3e25432f
0f295aff92
0f39f8a493
0f5cd99b5e
0fcb57995f
0f050c7c60
0fc8383cc6
0f5207c5c2
0f2e26173e
0f0e6c4bac
0fa038945f
0fea87e06d
0f588d81d6
0ffae04094
0f430a0f92
0f0c188828
0f1409462b
0ffda4afbc
0f602233ae
0f3b30ed20
0fd2ef6f42
0fb876bbc9
0f28f50f27
0f3e45ed59
0fa67ab19a
0f92d42b52
0f14a22bc2
0f5f8bac7a
0fc89983a1
0f4ec23ac8
0fd88ff045
0f79f1b2db
0fedbdeb7e
0f936e887b
0f0c8f0796
0f453dc1e6
0fda0295f1
0f20302b26
0f807cee41
0f83e70573
0f4f1c725e
0fd067a4e5
0ffc3a1287
0f7a0a651c
0f4c94d271
0fc2617ec7
0f91b66fb3
0f94425ba9
0fa8060483
0f24ca70b4
0f558ecf08
0f5cc22683
0f9972861b
0fa51ee0bf
0f9e0657a5
0f42317a11
0f9c366223
0fdfc87d84
0f828121fc
0f64100ac0
0ffca94c52
0f72b7c6d4
0f94e73d2c
0fb62b9bc1
0f3aa83c94
0f3fff22dd
0ffea070bc
0fc2b1baae
0f073f4458
0f87b0da98
0f8a2c99f6
0f8d6baa0e
0faf8823ff
0f6ecb6687
0f7d8443f4
0fcc42e103
0fe974a5f2
0fece9c24f
0ffbb56447
0fc4393b00
0f11a202b7
0fee6b1b0a
0ff480befe
0f98b91f87
0f45b12742
0f120cecec
0fb9d8daab
0f3c6fbce7
0f8fd4f9a1
0f1068ecc4
0f27d004f7
0fddedf960
0f6fd64bb8
0f93b78e0b
0f29b4c504
0f1b786f71
0f4f8129ab
0f3986a7c6
0fab3e298f
0f23b724e4
0f2831aa09
0f79d3ae89
0f08fe957f
0f57b94eaf
0f43242f43
0f4233f60c
0fda4d4b45
0fd211a6dc
0f6be4f3b9
0feb379328
0f68bb06d5
0f7c640b62
0f25d2b33d
0f4286c635
0f8a03acca
0f5fe9cad5
0fcaecefbb
0f2b351517
0f034c0774
0f000ef77f
0fee8987ac
0f6a17e359
0f0addbcaa
0f088f5f81
0fea8a6374
0fb616212a
0fff17905c
0fe6819a6c
0f6b848232
0ffd9eaa09
0f9e79211e
0f3f4ac89e
0f432a08ff
0f2d4a3877
0f05fdcf68
0f34d450a9
0fbae25e21
0f326fc105
0fcd5aad7f
0fc75796c0
0fb917dd88
0fee02c434
0fa7408c37
0fb7d65e20
0fd2ee835d
0f37a368cf
0f1406004e
0f872be098
0f56c05f68
0fabc5bd02
0f776068ff
0f2d0cc75a
0f35ef1284
0fbab81d50
0fa0a7af41
0fad308352
0fc52a7628
0ffd578708
0f1822a989
0f6ea0ac3b
0fc272d2aa
0fbd110cd9
0fc5bdcc2d
0f5bb5566c
0f7e8d04df
0fe7d7a500
0f71eef8a9
0f34a07ee0
0fc818864c
0f60e08d4c
0ff81aec63
0f4fbc25a5
1894000000
2f00000001
2f67640028
2fac2ced0c
2f64000000
2f0168ee3e
2fb0000000
2f0165b804
2f002b7d47
2fb387b8e9
2f3ae6a18d
2f86cbcc5f
2f54927093
2febb01659
2ff4c328e7
2ff085c4f3
2f069b80ed
2f121bf2b7
2fe0751162
2f48b04e9d
2f111aa35a
2fe60c1586
2f8325948c
2f365c458f
2f0e735e34
2f0c878968
2f88bd66e0
2fa6d4848e
2f3a915b94
2f9c1f4d91
2f0a987482
2fad05d022
2f9b870b18
2fb1ce8f84
2faae99288
2f1d6ff414
2fe51a768f
2f1c3a72dc
2fd5ef1f13
2f772b4263
2f24bf0553
2f0a7cc133
2fbb54af81
2f37cbf00b
2f2da7e2e0
2fbf1035fd
2f6929ad6a
2f6eed2002
2f5a6e7fb4
2fba9b8e23
2fa29b2fbc
2f16d7a9f9
2f2c53c546
2fb35c9181
2f4343bec6
2f43aadb3d
2fdd5451fc
2fd000157d
2f734089dd
2f000bb4b7
2fbea25e57
2fb0e1aff2
2f481707f7
2f86a563ad
2fe0696f1f
2ff47ba307
2fd9399b4d
2f92e9af3f
2fbda87e61
2fb2b911fe
2f55898395
2f985f8203
2fabd95e64
2f227356d5
2f3763939a
2f2e1f44fa
2f3bd34e9d
2fd16df627
2fd25c0d26
2fe3c470aa
2fb5c1c7d2
2f8ca827e1
2f907ff708
2f8244adc3
2f2df2fcbf
2fca64b935
2f0333bf85
2fe461de97
2f56ebcf23
2f914a5226
2f752ee422
2fee3b1553
2f2d34dbec
2fc84774fa
2feeffdbf2
2fa0c3bf24
2fb19438c0
2fed0918c9
2f32b62839
2ff95de849
2f6cba2244
2f1307eade
2f228865b7
2fe1d0d256
2f6b74e531
2f3adcad01
2fbe0fc322
2f92f169f0
2f5daaf944
2f3b7d423b
2f08d4b73d
2fe506a69e
2f85201c57
2fbf2fd47d
2fcbfcc539
2ffe2d03c7
2fba0bf392
2f7189bc46
2fbbe72cb1
2f362b8e57
2f13c4c2e8
2fe8784545
2f57051f27
2ffb0c96a9
2f4a6f9108
2fdf07be27
3ff1cc1080
0f00000001
0f61e02010
0fd7fee73e
0f99fffffb
0fe450cf82
0fdf90a614
0ff5493d2b
0f28633f94
0ffb70ea31
0ff4b953b8
0f3fdf20fa
0f9e0e2f9b
0f701058f3
0fe20b9c89
0f6bde484c
0f3bebd335
0fe9348538
0f241c5ac6
0f476d1a54
0f76aab03d
0fc3f03705
0fbc4115ef
0f76faf17b
0f8c125617
0f9401de6e
0f40da067b
0fa5059fa9
0f8720d37e
0ffa40d842
0fb1626788
0fc16dd946
0fd03de858
0f47026b9b
0f87d0f5c1
0f75afbff1
0f86aac131
0f0a5098da
0f1ac33584
0fcdcfde50
0f0162bb38
0fb74bf73c
0f1a50fb1f
0f7d9c82bd
0f4c20393f
0f0c29e502
0f004f18ee
0fdf10e709
0f98c50e02
0f97876359
0fb71a4bd7
0f09c4b7ac
0fd6628bed
0f5a6b6dec
0fdefca380
0ff728639e
0feef80084
0f8957db78
0f80787ba5
0f3e39a207
0f63b98ccf
0f7eb060c4
0f645fbb0e
0fe6cfc973
0f5f4520b7
0fb5ac86cc
0fa85464d8
0f2f6eb70a
0fc86dfd63
1f718337fe
2f00000001
2f61e02020
2fd7c648ef
2f16e7c209
2f8a790a38
2f1b42c94c
2fe2e02696
2fa3ae8b03
2f162195cd
3f86ea85f0
2f00000001
2f01a81005
2f1af8dfa3
2f5430fdbb
2f2cecaf80
2fb6b53684
2f622ba53d
2f169288c3
2f98ee4236
2f5060d175
2f24d90866
2fb9f7a420
2f6e900114
2fd8784158
2fff4f4177
2f7680471b
2fed5b2806
2f441323ab
2ff383c4e3
2f79bd43e9
2fa44a7fe1
2f7033b9bf
2fbfb90752
2f5926902b
2fac9c5395
2fe6583009
2f868be0bb
2fd8efce15
2ff4de2f5f
2f1efac65f
2f54e5e47f
2f2d38b883
2fb2832b95
2fa2a72cf2
2fef74b3fd
3e5ce8e800
