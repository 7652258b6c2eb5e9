00000003
00000001
00000002
0000003c
0000036f
0000001b
00000884
00000000
00000002
00000014
0000005c
