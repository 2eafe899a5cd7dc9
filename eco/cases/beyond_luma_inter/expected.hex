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
0fd7c60b60
0f034d85de
0fdf6c367f
0ffffedfff
0ff0faeefd
0fffe08ec2
0f9b6daa12
0fb43fe878
0fe23b942e
0f6a9f4872
0fc1d3f652
0f249f879d
0fff913926
0f587e474b
0f5efda49c
0f15a59d8c
0f39fba889
0f4bc85c35
0fbd5f655e
0f76e17ce3
0f6e494439
0fbf7db4e9
0f7afee6b5
0f0b9739a6
0ffc0059ad
0fd49fac00
0f025d0f50
0f076a037d
1fc6d4aa79
