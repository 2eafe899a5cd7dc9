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
0f2cc43632
0fd9fc1ad6
0f31f32e3d
0fe80c2b8a
0fd81dd7bc
0f0986ba0a
0fb404838e
0f26b7dd49
0fce4c149c
0fef8db870
0fb840d292
0fb7be17e6
0fe60d7932
0f23485d95
0f15e4b2c2
0f3c84557f
0f50009e41
0f11c329c1
0fca703693
0f63a9c825
0f22d9d003
0f8702f8fa
0f91c8eaab
0f9d40e976
0f0d249d9c
0fbb4e71b1
0f2408caa1
0f6f7f5e81
0fb16bdbd4
0ff3be8233
0fa070d10d
0fa797dcd9
0fa6c7a23d
0f053e18a2
0ff93bf33f
0f05504c21
0f84510b79
0fec85c90b
0f7b2694e6
0f93f354dd
0f00034203
0f50f0db1c
0f5008f689
0fc47d7ea8
0fbb2920e8
0fcfd4d1f1
0f534f852a
0f5887430c
0fd1af7b05
0f710db944
0f246118d2
0f71c67e7f
0f36fc48a9
0fc1efe90a
0fc0b46645
0fbc4284de
0f1b35e508
0f6388041f
0f1797fbee
0fbea3240d
0fcd79f894
0fefbbcd60
0f8545ae32
0fe2cefbfd
0ff97f7210
0f84c93e17
0f13ff69f1
0f3bb47c88
0ff1169dea
1c991a0000
