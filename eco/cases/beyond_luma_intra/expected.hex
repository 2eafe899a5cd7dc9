0f00000001
0f67640028
0fac2cecd6
0f40000000
0f0168ee3e
0fb0000000
0f0165b804
0f002b7d3f
0f001539a2
0f3364507b
0f293f9439
0f4e000d52
0f093e5975
0f82555e33
0f3c2ac1be
0fdfa558d4
0fd936ebc6
0fb106075a
0f6df25318
0f0b255f1e
0f9e069887
0f6712547b
0f2f32b550
0f16834045
0f3aca1094
0fd06f0a4b
0fd5a98c17
0f158ba422
0fc5f3d760
0f005614a2
0f08ef513e
0f3c82c51a
0f3dfc6ff9
0f97540b15
0fb793618e
0facf8d1bf
0f018de380
0f7f66f91f
0f53249c08
0f8acbbb2a
0f998a83d3
0f5f880bb7
0fc9fa471e
0f95818875
0f52a2b301
0fe7e7e750
0fc9802b84
0f6b7719e3
0f56065fb9
0f453a7dfd
0fef452283
0fd64146d2
0f3956ed83
0f8784b372
0fd64e84a8
0f970be3e0
0fb978b1bd
0fcbe2ab07
0f7e061825
0f5fff8fc1
0f57c248e4
0f0a1ad911
0fcc1e19b8
0f8db5ac8b
0f28e338ce
0fb04fa3e0
0f9deb579b
0f01b082e0
0f7c7c71f1
0f8411d906
0f1881a6c4
0fa665dea2
0febdd0fc0
0f5bbcd295
0f3c7df475
0f3d0e2f2a
0fba8e191e
1860000000
