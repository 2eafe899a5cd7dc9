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
0f2e5c5b68
0f0f57b68b
0fd3610833
0fc575c00b
0f704be3ea
0f4723aaae
0f7503a5d8
0f34927672
0fed39c6c4
0f90232a85
0fbdfd7a06
0fc5af6f9f
0f9be47d4c
0f9270222b
0f2eecaa66
0f2a0f4b3e
0f18a2f93b
0ff33f0550
0f4c218451
0f0b79ec85
0fc90b7b26
0f94e693f3
0f54dd0002
0ff729b2fc
0fd37bdef4
0f52372b49
0f38e6ac96
0f5340d3a6
0f8f8a9a7c
0f2952c43a
0f18668d7b
0fd829f97c
0f5560efc0
0fc304abff
0ff1f82af8
0f491c8143
0f5b223983
0fc3371137
0f86cd7942
0f18e20107
0fc5e5fefb
0fafa8c914
0f20b81f1f
0f1c7c6102
0fc5d0ebfa
0f71f7007f
0fbf97f721
0f084c93e1
0f71294f1f
0f7d1d4f43
0f8bcaaea3
1e86479800
0f00000001
0f61e02010
0fd7c70808
0f00d5c52a
0fcb0aa1bc
0ffde6bb17
0f2d27a98d
0ffff9f05f
0fc093ce3d
0f83f98670
0f31d19ebb
0f496dd391
0f1df77ab6
0f45f5b909
0f84d8ddcc
0f289aa0b1
0f59f0fa1d
0f0085ece6
0f8a84359f
0f7d053015
0f7a346f1b
0f698b9448
0fc7f0c44b
0fc3f89b35
0f2fd636be
0f9f44a217
0f19e13f75
0f6a3c98d6
0f171fdeda
0f93f0fe49
0fec53ded6
0fc7ed9376
0faf612260
0f038f8f46
0fed8000ae
0f78b8136f
0fc093f9c8
1e9897f000
