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
0f2cc8c9e5
0f42e4f489
0fc81a1124
0f171077ab
0f19c54801
0fe4a07e8a
0fd1f9b8ed
0f4557d54f
0fc9cf0239
0f50d9f441
0fdfa26857
0fb208f31e
0f7d8b6f4e
0f35fdcfac
0f805539b0
0fed096f2e
0ff7481567
0fd0513fad
0f82296e6b
0fc462f96d
0f6a38fbf6
0fdbc8ecaa
0fd2916ce8
0f01c3817c
0f7d48e475
0f55cea074
0fbb06924e
0fce5da738
0fd8920465
0f50b7bfaf
0f40d8b5ed
0fea097d32
0fceb5f45c
0fcb5b6214
0f73f082fb
0f32a98173
0ff55418cf
0ff0a39cea
0ffee18451
0f0b79ec85
0fc90b7b26
0f94e693f3
0f54dd0002
0ff94bb947
0faf7f9fe5
0f5616503b
0f65517652
0f41d19fa9
0fa3e2a69f
0f0a54b10e
0f8619a35e
0ff60adf57
0f72bc4d32
0fe8b713cf
0fc886ec87
0f6aec8d5d
0fed1074ed
0f8d9c90a4
0fde1b35e5
0f08638804
0f1f1797fb
0feebea323
0ff83f47e0
0faae3b7b0
0f2c5d0ebf
0fa71f7007
0ffbf97f72
0f1084c93e
0f1713efd8
0f23287798
0f12c39bc8
1ed9226200
