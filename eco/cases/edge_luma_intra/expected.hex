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
0f39023fca
0f1ca70006
0fa9049f2c
0fbac12aaf
0f199e1560
0fdf6fd2ac
0f6a6c9b75
0fe3583b83
0fad36f92a
0f90d5d5f1
0fa002295f
0fb0dd4639
0ff6a65c84
0fb0fac01c
0fcbc843db
0ff1758e4b
0fd5a98c17
0f158ba422
0fc5f3d760
0f00ae1e64
0f11dea27c
0fa7498a07
0f57f1bfe6
0f5d502c56
0fde4d89fb
0f77c68df8
0f11224d5b
0f1bb5e642
0f5a466b2f
0f6e7e7caf
0fcc541e9a
0fff3ea8aa
0f4fe91a1f
0fe882499c
0f8ec0a631
0f274ff341
0f26199de0
0f5205f535
0f5e01b599
0f7e69bdef
0f7a29163a
0f1bc65d1f
0f7461add8
0f78558f2b
0f087c43f1
0fdd01317c
0f0eb3f010
0f1b80d146
0f714a0a5f
0ffff8fc15
0f7c248e40
0fa1ad911c
0fc1e19b88
0fdc1ac8b2
0f80c16099
0f04fa3e09
0fdf1b4923
0fab42b57e
0fe43a93a5
0f5af5317c
0f2df47b09
0fd449eabc
0f02276945
0fc3c74d53
0fc7df4753
0fd0e2f2ab
1fa8e191e6
