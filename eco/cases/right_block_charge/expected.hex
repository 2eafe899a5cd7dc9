0f00000001
0f67640028
0fac2cecd6
0f40000000
0f0168ee3e
0fb0000000
0f0165b804
0f002b7d3f
0f00160e22
0f372bbcbe
0f4ab9788e
0fd8171a49
0fc1509e3e
0fc358e85f
0fb77de788
0f9878c774
0f0d1f7140
0f394c23f8
0f9beef5bd
0f7f083477
0f4f6fa184
0f7ef3893b
0f32713d9f
0f872ac735
0fbf522055
0fe67d488e
0f579d0bc7
0f2e936d06
0f21850cf7
0f2bd5ca90
0f3aa498d5
0f769cf013
0fb334ea38
0fdba38620
0f460f00f8
0f29248f8f
0f35fd9f13
0fc0609061
0f5997e103
0f6a42e95c
0fd7d12d45
0f8be50b1b
0fe4553817
0f5ff8db50
0f7efae96f
0f740c1c22
0f887ade1e
0f6ea66e9d
0fd4a45b3a
0f0070e05f
0f1f52391d
0f5573a81d
0f2ec1a493
0fb39769ce
0f36248119
0f542defeb
0fd0362d7b
0f7ad4298b
0f6641139b
0f021b422f
0f7b3ae707
0f48f5973f
0f55418cff
0f0a39ceaf
0fee184510
0fb79ec85c
0f90b7b269
0f4e693f35
0f4dd00010
0ffa947a95
0fa105024d
0f90b281db
0f2a8bb292
0f0e8cfd4d
0f1f1534f8
0f52a58874
0f30cd1af7
0fb05770fb
0f2ca292c7
0f4e5f9f56
0f624707b1
0fc855411a
0fee02ccfc
0f724d4e59
0fd8d62851
0fc6754971
0ff341df75
0ff5191dc5
0fe0a60796
0f77b0c835
0f15a0753b
0f1677dfef
0fcbfb9084
0f2649f0b8
0f91b84035
0f2639cf68
0f0b045451
1c03940000
