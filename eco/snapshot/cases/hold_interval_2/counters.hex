00000001
00000002
00000007
00000000
00000002
00000002
00000001
00000002
0000000b
00000008
00000000
00000002
00000002
00000000
00000003
0000000b
00000010
00000000
00000000
00000002
00000000
00000004
00000011
00000007
00000000
00000000
00000002
00000000
00000005
0000000a
0000000c
00000000
00000000
00000002
00000000
00000006
0000000b
0000000f
00000001
00000000
00000002
00000000
00000007
0000000a
0000000d
00000000
00000000
00000002
00000000
00000008
00000012
0000000e
00000000
00000000
00000002
00000000
00000009
0000000e
00000009
00000000
00000000
00000002
00000000
0000000a
0000000c
00000010
00000000
00000000
00000002
00000000
0000000b
0000000e
0000000f
00000001
00000000
00000002
00000000
0000000c
0000000e
0000000e
00000002
00000000
00000002
00000000
0000000d
00000005
00000011
00000001
00000000
00000002
00000000
0000000e
0000000f
0000000d
00000000
00000000
00000002
00000000
0000000f
00000010
00000015
00000000
00000000
00000002
00000000
00000010
00000008
00000016
00000000
00000000
00000002
00000000
00000011
0000000a
0000000b
00000000
00000000
00000002
00000000
00000012
00000009
0000000c
00000001
00000000
00000002
00000000
00000013
00000009
00000008
00000000
00000000
00000002
00000000
00000014
0000000f
0000000e
00000000
00000000
00000002
00000000
00000015
0000000a
00000007
00000000
00000000
00000002
00000000
00000016
0000000b
00000009
00000000
00000000
00000002
00000000
00000017
0000000e
0000000c
00000000
00000000
00000002
00000000
00000018
00000013
00000009
00000000
00000000
00000002
00000000
00000019
0000000d
0000000b
00000000
00000000
00000002
00000000
0000001a
00000012
00000007
00000000
00000000
00000002
00000000
0000001b
00000010
00000006
00000000
00000000
00000002
00000000
