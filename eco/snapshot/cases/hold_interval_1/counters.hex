00000001
00000002
00000001
00000000
00000001
00000001
00000001
00000002
00000006
00000003
00000000
00000001
00000001
00000000
00000003
00000007
00000001
00000000
00000001
00000001
00000000
00000004
0000000a
00000001
00000001
00000001
00000001
00000000
00000005
00000005
00000004
00000000
00000001
00000001
00000000
00000006
00000009
00000009
00000000
00000000
00000001
00000000
00000007
00000006
00000009
00000000
00000000
00000001
00000000
00000008
00000005
00000005
00000000
00000000
00000001
00000000
00000009
0000000d
00000003
00000001
00000000
00000001
00000000
0000000a
00000003
00000003
00000000
00000000
00000001
00000000
0000000b
00000005
00000009
00000001
00000000
00000001
00000000
0000000c
00000006
00000006
00000000
00000000
00000001
00000000
0000000d
00000008
00000007
00000000
00000000
00000001
00000000
0000000e
00000008
00000007
00000000
00000000
00000001
00000000
0000000f
00000004
00000006
00000000
00000000
00000001
00000000
00000010
00000003
00000005
00000000
00000000
00000001
00000000
00000011
00000004
00000002
00000000
00000000
00000001
00000000
00000012
00000005
00000005
00000000
00000000
00000001
00000000
00000013
00000005
00000005
00000000
00000000
00000001
00000000
00000014
00000008
00000006
00000000
00000000
00000001
00000000
00000015
00000008
0000000a
00000000
00000000
00000001
00000000
00000016
00000008
00000005
00000000
00000000
00000001
00000000
00000017
0000000e
00000002
00000000
00000000
00000001
00000000
00000018
00000009
00000007
00000002
00000000
00000001
00000000
00000019
00000009
00000006
00000000
00000000
00000001
00000000
0000001a
00000007
0000000b
00000000
00000000
00000001
00000000
0000001b
0000000b
00000004
00000000
00000000
00000001
00000000
0000001c
00000007
0000000b
00000000
00000000
00000001
00000000
0000001d
00000006
00000004
00000000
00000000
00000001
00000000
0000001e
00000008
00000007
00000000
00000000
00000001
00000000
0000001f
00000004
00000008
00000000
00000000
00000001
00000000
00000020
00000001
0000000b
00000000
00000000
00000001
00000000
00000021
00000007
00000006
00000001
00000000
00000001
00000000
00000022
00000007
00000008
00000000
00000001
00000001
00000000
00000023
00000007
00000007
00000000
00000001
00000001
00000000
00000024
00000005
00000005
00000000
00000001
00000001
00000000
00000025
00000009
00000006
00000000
00000001
00000001
00000000
00000026
00000007
00000004
00000000
00000000
00000001
00000000
00000027
00000007
00000005
00000000
00000000
00000001
00000000
00000028
00000006
00000004
00000000
00000000
00000001
00000000
00000029
00000009
00000005
00000000
00000000
00000001
00000000
0000002a
00000009
00000008
00000001
00000000
00000001
00000000
0000002b
0000000c
00000009
00000001
00000000
00000001
00000000
0000002c
00000006
00000006
00000000
00000000
00000001
00000000
0000002d
00000008
00000004
00000000
00000000
00000001
00000000
0000002e
00000008
00000005
00000000
00000000
00000001
00000000
0000002f
00000008
00000009
00000000
00000000
00000001
00000000
00000030
00000004
00000006
00000000
00000001
00000001
00000000
00000031
00000007
00000007
00000000
00000001
00000001
00000000
00000032
00000006
00000006
00000000
00000001
00000001
00000000
00000033
0000000b
00000008
00000000
00000000
00000001
00000000
00000034
00000005
00000009
00000000
00000000
00000001
00000000
00000035
0000000f
00000006
00000001
00000000
00000001
00000000
00000036
00000009
00000003
00000000
00000000
00000001
00000000
