a2572db0a2572db0
a41a86eea41a86ee
40764cb540764cb5
a5267adfa5267adf
46b750df46b750df
3a479f473a479f47
69f8312369f83123
73adbd0a73adbd0a
4a015ab74a015ab7
5585ec0b5585ec0b
8567b7508567b750
74f7444774f74447
4f6ee7454f6ee745
1478172114781721
6a0db08a6a0db08a
f3020ce1f3020ce1
b60da00fb60da00f
5410765154107651
3e86c89a3e86cc9a
152b9af6152b9af6
f5551c88f7551c88
f5cfd386f5cfd386
952c51f7952c51f7
fc594b7dfc594b7d
8bd720228bd72022
f97e9f4df97e9f4d
3c42e9f73c42e9f7
2a9820df2a9820df
52de370352de3703
640ae08a640ae08a
74b8a52774b8a127
4ea04f384ea04f38
fa012d11fa012d11
4f8d82bc4f8d82bc
4ec61cce4ec61cce
b99fc4ccb99fc4cc
1309dd081309dd08
093fbe9a093fbe9a
09a3226709a32267
b6848cb5b6848cb5
9db016fd1db016fd
593f61fb593f61fb
50894eb150894eb1
6c0c789f6c0c789f
aec281cb2ec281cb
9c20bf429c20bf42
be53fc23be53fc23
1c40c6421c40c642
e3b9687de3b9687d
3bc2be1f3bc2be1f
6e2acd156e2acd15
e2bbb05fe2bbb05f
88511c6088511c60
b55f5c27b55e5c27
8be594998be59499
2c3f61e42c3f61e4
aa436a57ba436b57
91ec7c0c91ec7c0e
ec46819bec46819b
22db3b1522db3b15
d798f16ad798f16e
82196c0982196c09
81e9c51c81e9c59c
0e633ee60e633ee6
6ca660d46ca660d4
859204a2859204a2
726f441a726f441a
91a8467c91a8467d
f8648038f8648038
c8f81217c8f81217
b8339a27b8339a27
6d397c7f6d397c7f
0ad8f4a90af8f4a9
d4fa9815d4fa9815
11828a3a11828a3a
2dcb5cd32dcb5cd3
d9fca3a2d9fca3a2
24b8895524b88955
96e7980796f79807
defd6f3ddefdef3d
efc31fb9efc31fb9
0ce0416f0ce0416f
efc72b00efc72b00
0ba2d0cf0ba2d0cf
c7826718c7826718
f5357031f5757031
59f6c5b559f6c5b5
32a5a9fa32a5a9fa
d309ada5d309ada5
11c6015511c601d5
6552cb826552cb82
998a723c998a723c
a327ba4aa327ba4a
9ff6c79b9ff6c79b
6497d84a6497d84a
88227d4e88227d4e
ec3032e3ec3032e3
60aae25d60aae27d
0792fb980798fb98
aaadb594aaadb594
5f93a5b75f93a5b7
eb85934ceb85934c
938b39d4938b39d4
18d34f1b18d34f1b
5a8510f35a8510f3
8d5c355c8d5c355c
c035a605c035a605
ed15eb98ed15eb98
77591a3277591a32
4ef9458e4ef9458e
73b4246b73b4246b
c780e0f2c780e0f2
e59a820be59a820b
b57d6fa6b57d6fa6
e4d82e12e4d82e12
8042b0e08042b0e0
a10c459aa10c459a
8a4c87518a4ca751
881332b0881332b0
c96084c0c96284c0
3145793d3145793d
ca699224ca699224
c506e84d4706e84d
631cda01631cda21
1ab097131ab09713
fbcb7d3afbeb7d3a
43f87cbe4bf87cbe
f884b0d5f884b0d5
c34824ddc3ce24dd
dad2ee94dad2ee94
7149087171490871
7150774c7150774c
24098d9024098d90
0ab5add00ab5add0
27b6357b27b6357b
ed8db7b0ed8db7b0
2191450821914508
64eba8ca64eba8ca
3541d70c3541d70c
41b6d92341b6d923
a2f47d05a2f47d05
f132259ef132259e
aab68d2daab68d2d
cb843715cb8c3715
2daa28132daa2813
d67cfec0de7cfec0
4089fbc54089fbc5
201b1993201b1992
578b7cf9578b7cf9
660bf060660bf060
43c153ca43c153ca
f39da152b39da152
b78ad1eab78ad1ea
11d56bcd11d56bcd
cf036177cf116177
b1ae3a02b1ae3a02
9888b1019888b101
c3ab2a48c3ab2a48
6661292be661292b
b18a162ab18a162a
e8eede2de8eede2d
5e774a125e774a12
43e65e5f43e65e5f
5c9bcf295c9bcf29
c3b0a28fc3b0a28f
9c12a32e9c12a32e
9126275e9126275e
45d5e54145d5e541
4e05174d4e05174d
bcaabe00acaabe00
66c03ef167c03ef1
5b1c4cdf5b1c4cdf
49454ab349454ab3
fec16472fec16472
1ed7293e1ed7293e
d4b07f80d4b07f80
52e66c9a52e66c9a
620cd939620cd939
3784368137843681
1a76b8a81a76b8a9
e851d8cae851d9ca
6a41e5066a41e506
7c533b187c521a19
ac683755ac683755
40adae6e40adae6e
a988d424a988d424
10c37e2210c3fe22
eaf8c843eaf8c843
8af18cc08af18cc0
4b4e81984b4e8198
a77e9b92e77e1b92
2d9c7e992d9c7e99
d283e583d283e583
e7e651dfe7e651df
5023229450232214
adb9bd35bdb9bd35
83744da983744da9
b25cdb55b25cdb55
45d7a29445d7a294
085b0681085b2681
736e7d35736e7d35
a18ab876a18ab876
8079974180799341
24798a7c24798a7c
d7b7c243d7b5c243
028a6789028a6789
3c2d221c3c2d221c
2747a2ee2347a2ee
8dd322688dd32268
eab56d1ceab56d1c
de0b9c29de0b9c29
7a9df79f7a9df79f
391d4571391d4571
97b7096d97b7096d
d992a911d992a911
b40d0dd0b08d8dd4
ec7dd581ec7ddd81
84e21ce884e21ce8
254e06ea254e06ea
3f1b4fff3f1b4dbf
6e76c1216e76c121
72eb295c72eb295c
46a58eff46a58efb
636e0a8a636e088a
7b9955687b995568
fd1be1c8fd1be1c8
13bac2b613bac2b6
37936de337936de1
d48d036ed48d036e
f9438e49f9438e49
51d1121a51d1121a
9101098e9101098e
6ea341c86ea349c8
f596acc7f596acc7
3ffa6c943ffa6c94
6909542a6909542b
6d93c0e96993c0e9
888c6ccb888c6ccb
610f3439610f3439
839828ba83982aba
515f4500515f4500
30f5c67d30f5c67d
49e67f7649e67f74
b448f857b448f857
04b479e104f479e1
4b0087aa4b00a7aa
cf22b1ebcf22b1eb
75e4670074e46700
8fc1e0ce8fc1e0ce
f59419f4f19419f4
cfd989decfd989de
07f3fd1507f3fd15
6d8601d06d8601d0
d406f4fad406f4fa
12ec165412ec1650
8434525084345250
6d58b4be6d58b4be
3de5c6783de5c678
c255572bc255572a
0620dc2f1620dc2f
d4b87ef8d4b87ef8
78682b2178682b21
a1e649a9a1e649a9
2be9a0622be9a062
1b87c2ad1b87c2ad
3178643631786436
01bbc56a01bbc56a
1358afb41358afb4
0ac72b5c0ac72b5c
f21aa49cf61aa41c
60676d7470676d74
4567c9604567c960
7ed036c77ed036c7
5f8dadd35f8dadd3
7b2e5e237b2a5e23
c6fa28f2c6fa28f2
07b06bf207b06bf2
cd8628f8cd8628f8
8ef472438ef47243
3d1c940e3d1c940e
ba98eadeba98eade
843477d8843477d8
2da598252da59825
eb822cddeb822cdd
3eb5dd587eb5dd58
3d165e2b3d165a2b
8776525d8776525d
2a8ea7b02acea7b0
fb74fb23fb74fb23
73a5bee973a5bee9
18bdac9e18bdac9e
3dcffd70b5cffd78
c734c26ac734c26a
231fad3b230fad3b
0eecbea10eecbea1
118e6c86118e6c86
a031f6a9a031f6ad
3da792f63de792f6
0e7154600e715460
eaf23384eaf23384
9b6ad6169b6ad616
ea4a2b69ea4a2b69
b01c049db01c049d
42eada5042eada50
9a3c15969a3c1596
89e9ab0689e9ab06
34fc1eec36fc1eec
219db124e1bdb134
bcaadb5cbcaadb5c
640fda9d6c0fda9d
6533a1716533a171
1585fe0b1585fe0b
1b2b69051bab6905
724b6f0a724b6f0a
84e622a584e662a5
85b3940185b39401
3aa26efd3aa26efd
83d0706183d07061
872b47ee872b43ee
f7c8cba4f7c8cba4
4f954fca4f974fca
e11be931e11be931
3da746cf3da746cf
567b3d43567b3d43
53137a4253137a42
aeaaa46faeaaa46f
7b51bed67b51bed6
72601aa072601aa0
7f1078ef7f1078ef
f4ffaf9bf4ffaf9b
2c12f03a2c12f03a
9ec656d69ec656d6
9ca2fce39ca2fce3
7ad67add7ade7afd
6460dc1b6460dc1b
3436974934369749
ab6b7817a36b7817
0e96e34d0e16e34d
c93df849c93df849
60fc970d60fc970d
c06a169fc06a16bf
a2e91b1ba2e91b1b
288c197d288c197d
a88e801da88e801d
cb4f50c0cb4f50c0
dd44f397dd44f397
253a19f6253a19f6
a5af665da5af665d
53cd6f4f53cd6d4f
c8fb7d05c8fb7d05
2893c5902893c590
17cbe00317cbe003
8e2a8b2f8e2a8b2f
fa9e8e97fa9e8e97
45fb174a45fb174a
e6d32c1ee6d32c1e
39008cd939008cd9
298f22fb298f22fb
0e44e3570e44e357
d2b58430d2b58430
0d6eb46e0d6eb46e
b9dc95b8b9dc95b8
3d408d673d408d67
6c72f4ba6c72f0ba
8f0bb9db8f0bb9db
ad69a585ad69a585
adebd9b0adebd9b0
892911e58d2911e5
309dd40a349dd40a
0cf5c3440cf5c344
23ac758a23ac7d8a
039f3ec7039f3ec7
fef61cfffef61cff
9ca374d89ca374d8
d086d55fd086d55f
9f2ec38b9f2ec38b
033ec354033ec354
ddfaca88ddfaca88
615e7597615e7597
a5d01e65a5d01e65
72e3047572e30475
ca1c791fca1c791f
2da3d67521a1d675
b1070f95b1070f95
7d3700167d370016
e293d0aae293d0a8
98f519689af51968
26f0c08326f0c083
f99c7b6ff99c6b6f
e1f9923be1f9923b
0af1fe640af1be64
39ee252039ee2520
fc8bafc0fc8bafc0
fe3c5015de3c5015
0778f1370778f137
e98ce1bef98ce13e
54d3157454d31574
30888b5430888b54
f8828dc2f8828de2
9b77633f9b77633f
b09b5d2bb09b5d2b
bd4d6ef0bd4d6ef0
86a8e2e4c6a8e2e4
beaf9244beaf9244
6353fc9d6353fc9d
110bd389110bd389
29c5cf3a29c5c73a
33a9928933299289
a8fbddd1a8fbddd3
865ee155865ee155
f8b9dbd5f8b9dbf5
9024693990246939
502215a8502284a8
b80d253eb80d253e
00195173001d5173
75fc4ede75fc4ede
1abd61e31abd61e3
6e72c1546e72c154
f78497f3f78497f3
140a7b88140a7b88
aa33b605aa33b605
51ce8d1e51ce8d1e
4183ae264183ae26
3d5109663d510962
e96b509bc96b509b
8003785580037855
f9ae08b1f9ae08b1
b3a25103b3a25103
56a1fad256a1fad2
6558c0486558c048
1f85aca31f85aca3
f6000189f6000189
145959f8145959d8
c496c4bfc496e4bf
55043add55043add
df78b58dde78b58d
3648373c3648373c
ab84c45eab84c45e
6137129061371290
b2a9d38bb2b9d38b
ee92c9e2eeb2c9e2
8090b5738090b173
639667b3639667b3
6a1eb1736a1eb173
d8a1bfb0d8a1bfb0
5b0b3c655b0b3c6d
eaaa5f37eaaa5f37
d9d27cd3d9d378d3
a4c6b4b0a4c6b4b0
a68d4beea68d4bee
41b91a0141b91a01
35d637a035d627a0
54d6eab454d6eab4
1f5320ac1f5330ac
7075879d7071879d
081b69cc081b69cc
dc7cf96ddc7cf96d
5bd27ff15bd27ff1
da0a99b1da0a99b1
0c0cb1b70c0cb1b7
b77c7136b77c7136
142eca58142ec858
deda72f4deda72f4
6654cab96654cab9
9fa3ac2c9fa3ac2c
7dea686a7dea687a
c2d22c72c2d22c72
e199aab2e199aeb2
09e8ff2309e8ff23
0a7e14fb0a7e10fb
8fbdbbc08fbdbbc0
edaddf2dededdf2d
077465a3077465a3
05a720b005a720b0
8ec2649c8ec2449c
cca73c7ccca73c7c
ab9fabe8ab9fabc8
0653ac620653ac62
7011e9e97211e9e9
b8bf6b4eb83f634e
2ce79bfa2ce79bfe
dfb436d1dbb436d1
592c34c3592c34c3
e451ebf6e451ebf6
a231bbe6a231bbe6
6728f5ac6728d5ac
25b082ab25b082ab
5a6f8dc55a6f8dc5
0f299b890f299b89
2e8d567b2e8d567b
9a808d249a808d24
c92533d6c92533d6
202ec841202ec841
78c7dfd178c7dfd1
90cd448c90cd44ac
f47337e5f47737e5
1091604310916043
0abd89fb0abd89fb
fa159ec0fa159ec0
a82fd98fa82ff98f
06f856bd06f856bd
0c903f610e903f61
a559366aa559366a
b8c5f10ef8c5f10e
0827753c0827753c
3d6acf123d6acf12
7dc8d5787dc8d578
6c1175346c917534
100dcd23100dcd23
896bd923896bd923
eb957d35eb957d35
d5d3c300d5d3c300
5f3a6e16573a6e1e
da97b8b4da97b8b4
8dc68cfe8dc68cfe
706128b5706128b5
2f1fbbf32f1fbbf3
cf427862cf427862
508906e9508906e9
a0205636a0204636
5230761c5230760c
924feb9a924feb9a
d8239f9ad8239fba
5d8e257a5d8e257a
5858532058505320
c93e5f3ec93e5f3e
68067dca68067dca
0829f2310829f231
ceebd106ceebd106
cad1c58ecad1c58e
400c4e52400c4e52
28cb1ec928cb1ec9
0dbeadf80dbeadf8
b93ecdf3b93ecdf3
5463a7ef5463a7ef
99eab0b099eab0b8
aad46715aad06515
f0a30817f0a30817
71cd625071cd6250
0dace4100dace410
aaf6ffbeaaf6ffbe
ea391b99ea391b99
aa2ddc93aa2ddc93
34a5ec0934a5ec09
f8288f5ff8288f5f
38bfc7c738bfc7c7
95276dd495276dd4
f521dcd1f521dcd1
16535b9a16535b9a
6f61653d6f61653d
b8beadb6b8beadb6
c081b3f7c081bbf7
dd2efe97dd2efe97
84eb3e4f84eb3e4f
018c5d62018c5d62
2c90deb828909eb8
a28d080fa28d080f
c5ce0c2dc5ce0c2d
070494bb070494bb
d250a2ebd250a3eb
7cb4812a74b4812a
5fd74da75fd70da7
fb16ee32fb16ee32
c5e70005c5e70005
79a452d479a452d4
e9a2c1afe9a2c1af
330d4e13330d4e53
66bb713e66bb713c
ad256271ad256271
37ab292937ab2929
9aee0fce9aee0fce
cd989eb1cd989eb1
d66d40cad66d40ca
24daf07f24daf07f
c0f4bb89c0f4bb89
22b9bed422b9bed4
0f7234550f723455
6d79dd226d79dd22
7a5a33c27a5a33c2
0450894004508940
152988cf152988cf
67510a3e67510a3e
7d0d7cd37d0d7cd3
f3265d4afb265d4a
15abd67715abd677
c7a7f0e9c7a7f0e9
dee09153dee09153
4314b0384314b038
55f2fa5f5572fa5f
a32c19b3a32c19b3
31b21a7031b21a70
f4cee0cbf4cee0cb
77ce813977ce8139
90a2669590a2e695
abc345c2afc345c2
65ef296165ef2961
2290752522907525
046d0aba046c0aba
6d942e546d942e54
507a9a89507a9a89
9a5e76c59a5e76c5
ebb08c19ebb08d19
0ea002670ea00267
530b1a36530b1a36
5faaba775faaba77
8c2605c18c2605c1
7e6908907e690890
826dff40826dff40
344316cb344316cb
158ae566158ae566
690744ed690744ed
8efd42e38efd42e3
488683df488683df
904a89be904a89be
83d6f17d83d6f17d
a70c12d5a70c12d4
5674807a5634807a
94f2927894f29278
96352c8996352c89
c5e02c1ac5e02c1a
6f6430016f643001
4bc08b304bc08b30
f45fd344f45fd344
c2b6059dc2b6059d
0dac5f350dac5f35
c7d023c7c7d023c7
debe48d0debe48d0
cac6a38bcac6a18b
cb35c543cb35c543
adaaec97adaaec97
cde09959cde09959
fa746d3ffa746d3f
ec5dfeccec5dfecc
3bbd607c3bbd607c
0f3d94850f3d9485
6651f2406651f240
d252bf8cd252bf8c
b31cd3be331ed3be
8cb713b98cb713b9
c8b9a2eec8b9b2ee
d4cb222bd4cb222b
94b3701d94b3701d
714cddd9f14cddd9
72eab44772eab447
2830a2862830aa86
b8a5ca35b0a5ca35
9c56b1f09c56b1f0
8de90a3f8df90a3f
24cfef4524cfef45
1a486a541b486a54
f5137e5cf5137e5c
9e48c19a9e40c19a
d6f9894ed6d9894e
ad7692bcad7692bc
a4238ff0a423aff0
2017be852017be85
08c3e14008c3e140
16d2252516d22525
ea8d0cb0eaad0cb0
8931d7ff8931d7ff
dc8e20c3dc8e20c3
5abfde115abfde11
16ddd4ed16ddd4e9
09472c8409472c84
d1e6dbe0d1e6db60
9782ab209782ab20
4fa648e54fa648e5
91e40dd291e40dd2
4269fc424269fc42
d77fa7c5d77fa7c5
1d5c99911d5c9991
d2efdf0fd2efdf0f
9636c9509636c950
61149e4f61149e4f
13e01d5013e01d50
0966139409661394
bd6a2e5fbd6e2e5f
a1f19676a1f19656
20ed1f0120ed1f01
5fdeba095fdeba09
1b8563471b856347
6ee7ace06ee7ace0
5b5c78e35b5d78e3
6ddfedce6ddfedce
8c093c268c093c26
522f8b36522f8b36
c268be78c268be78
18a81d9618ac1dd6
25589bad25589bad
45a3329b45a3329b
d8bed6c2d8bed6c2
5f8e9f4d5f8e9f4d
ce35583fce35d83f
271ad791071ad791
854d21f5854d21f5
eee9ec07eec9ec07
104576f0104576f0
b86317d0b86337d0
f3b42692f3b40692
2be0be9f2be0be9e
bd37fb6ebd37fb6e
585937d2585937d2
6f0867636f086763
e156f6fae156f6fa
a75a206fa75a206f
a4f5ac56a4f1ac56
00a819b100a819f1
e1092130e1892130
4b72cd3e4b72cd3e
b7b419ddb7b419dd
3eb1293f3eb1297f
1c2ad1dc1c2ad1dc
2ff253b62ff253b6
51d6079651d60796
20608e6820608e68
508ac47f508ac47f
8a9b92468a9b9246
b27d7c8fb27f7c8f
54a44afa54844afa
7f1f21797f1f2179
7dffc6907dffc690
2e07dca82e07dca8
be6d056bbe6d056b
1ba1b8741ba1b874
e6ffc7d4e6ffc7d4
2c737b532c7b7a53
88e5e61c88e5e61c
37ea14a837ea14a8
02206b4302206f43
84e6b83984e6b839
b1651899b1641a99
14fcf4f414fcf4f4
1c5d7cf31c5c7cf3
5a53d5ea5a53c5ea
775a3af2775a3af2
8980a4e28b80a0e2
bc96ddddbc96dddd
5297801052978010
f84dd6b6f84dd6b6
8e5e68148e5e7814
f08017bbf08117bb
2926a4ce2926a4ce
737bfa73737bfa73
7571bcc76571bcd7
a57982aea57982ae
8f8853d58f8853d5
58b9b73658b9b736
c0ee71c080ee70c0
6435822164358221
557a09765d3a0976
2d434af32d434af3
71ab973571ab9735
c58f9df5c58f99f5
355539b4355539b4
b32352d5b32352d5
3f8d4ba43f8d4ba4
b1c3d130b1c3d130
01e173c601e173c6
994b843c994b843c
fcd828e7fcd828e7
747d2ee0747d2ee0
48368dd348368dd3
7ea507177ea5071f
9d4621a29d4621a2
ccb1e103ccb1e503
b9785627b9785623
b92afb16b92aff16
aa6c3d48aa6c3d48
d845a501d845a501
72a801f172a801f1
94a220eb94a220eb
aa77f603ba77f603
d826016cd826016c
817252cc815252cc
00ac36a800ac36a8
04d5a7b804d4a7f8
d8c49321d8c49321
955fa4f8955fa4f8
326bf345326bf345
5bca663a5bca667a
f409e3a3f409e3a3
76b5fec276b5fec2
0919ea510919ea51
2d5599a62d5599a6
fd4f9d0dfd4f9d0d
f6ab75d9f6ab75d9
bb8bcfd6bb8bcfd6
5e6fdf335e6fdf33
bc3f5432ac3b5432
1556332b15d6332b
f826c7eaf826c7ea
cd1aa8d9cd1ea8d9
fd09cb2efd0dcb2e
c2baa56fc2b8a56f
46e2e5a64eeae5a6
b655bba0b655bba0
25f870c025f870c0
a4691323a46b1323
2b765f362b765f36
4ebf7a2e4ebf7a2e
73114faf73114faf
cb4bf888cb4ff888
692e366f692e366f
02e3a1c602e3a1c6
f1967e9af1947e9a
1174489d9174489d
f730f911f730fb11
5964741f5b64741f
371ab9cd371ab9cd
9875a5999875a5dd
6b4429086b442908
bbb3a30dbbb3a30d
5b49ddd25b49ddd6
0772a83b0772a83b
419bd7a9419bd7a9
a79dcbc5a79dcbc5
f531bbc3f531bbc3
24a97dfa24ad7dfa
e14e05c2e14e05c2
fa48a9d8fa48add8
b9367f9fb9367f9f
151aa240151aa240
a13a67dea13a67de
efb931d1efb931d1
11bc544011bc5440
847ac41f847ac41f
06bfd69406bfd694
ed5fe343ed5fe3c3
caa78ef6caa78ef6
a73f4a3da73f4a3d
83860adf83860adf
d529e4e6d529e4e6
c1c51fbcc1c51f9c
31c0372f39c037af
118c8d63118c8d63
1f0055f31f0055f3
9e6954089e69d448
18ff49e018ff49e0
59b416be59b406be
1dc55ca31dc55ca3
30ba155830ba1558
17c1e48d17c1e48d
a727a707a727a707
2fb20c082fb20c08
d6c7254ad6c7254a
8d3934958d391415
6879fec76879fec7
3820e2903020e290
c8656615c8656615
5350bca55350bca5
6e76f0da6e76f0da
7876725b7876725b
a9f346a7a9f346a7
943391c9943391c9
f533b3d3f533b3d3
9ed7844a9ed7884a
5831cdf35831cdf3
6c831b8e6c831b9e
e955bf1de955bf1d
3f0d79873f8d798f
3518f8423518f842
aa8b9d8daa8b9d8d
8f2126b38f212673
46d2a1d946d2a1d9
b1e89905b1e89905
017a3ba5017a3ba5
21aa138c21aa138c
eaee9e3be8ee9e3b
a88fbd7ea88fbf7e
7284cfbb7294cfbb
f05dcf8bf05dcf0b
82ac2a1182ac2a11
648f8b80648f8b80
b1432f7ab1432f7a
07a2aa7c07a2aa7c
a4a96770a4a96770
8cfa5e7c8cfa5e7c
52da3c3752da3c37
c2ce5cd1c2ce5cd1
032866e1032866e1
30c1321d30c1ba1d
a1d95594a1d95494
9d834f389d874f38
ed979788ed959788
a1a810e2a1a810e2
3ed3046d3ed3046d
95141a0895141a48
00c75cca00c75eca
bdadd1f8bdadd1f8
d9cc1086d9cc1086
c57a34bec57a3cbe
54d3483454d34834
9cc692a89cc692a8
f9e94fb8f9e94fb8
4e8684b24e8684b2
87c24dbd87c24fbd
d5e54a8ad5e54a8a
85bd67c185bd6781
c6bd3b38c6bd3b38
3f0feb4f2f0feb4f
03a8dcbe03a8ccbe
28a4cfd52aa4cf55
fb933027fb933027
d6d6735dd6d6735d
9fbbd9329fbbd932
b4f902bab4f902ba
ed3c66deed3c66de
a8fb427aa8fb4272
37b9ba8935b9ba89
efc941deefc941de
eccae9baeccae1ba
4c04d9274c04d927
2e99d5c72e99d5c7
8976460c8966460c
7d4d279d7d4d279d
c662a5c6c662a5c6
9522902195229021
62a4fcca62a4f4ca
b309370ab309370a
46bdbd5846bdbd58
3388c80b3388c80b
6095711060957110
397e1e8a395e1e8a
3b34d60f2b34d60f
5bed99ce5bed99ce
2e669ae92ee69ae9
98b690fa98b690fa
9c5628699c562869
3b33e1c23b33e1c2
670553ee672553ee
f4f70aa6f5f70aa6
74d5f82474d5f824
4d3d0a744d7d0a74
5796df2dd796df2d
af6607e3af6607e1
30928a2130128a23
b6863239b6863239
ce4388f3ce4388f3
ce365152ceb65152
7ecd01027ecd0102
971d6821971d6821
281c3a5e281c3a5e
4319f4734319f673
d3bdf9c893bdf9c8
a0544b3ca0544b3c
6135a3b66135a3b6
4ce9fd8d4ce9fd8d
1bc72d621bc73d62
87d7ca4787d7ca57
0681995b0681995b
7ccf5f117ccf5f11
fc730f25fc730f25
47bb712247bb7122
7140b7997140b71b
ed73e473ed73e473
052ad3d0052ad3d0
d862c1e8d862c9e8
d958d4cdd958d4cd
5466ba075466ba07
bab5c57bbab5c57b
cfa0968bcea0968b
6b2c8d736b2e8d73
352c6e5c352c6e5c
c74309adc74309ad
d33ef658db3ef658
60198c0a68198c0a
f9639461f9639061
8d21b9ee8d21b9ee
f6a85ad7f7a85ad7
df85df0bdf85df4b
778fc086778fc086
40dcfb4d40dcfb4d
ec50a9c0ec50a9c0
b5a47d00b5a47d00
c01be94ec01be946
7a5c79217a5c7921
b20353aeb20353ae
22e3bd6522e3bd65
0884a0010884a001
0bc2f54c0bc2f54c
daa524e2daa524e2
1706d57617065576
65cc29c564cc29c5
8a8e65a28a8e65a2
f7fbe42cf7fbe42c
07df989007df9090
e5aa03ace5aa13ac
d232b071d232b071
8182729881827298
0abaad440abaad44
c087020dc097020d
524669ed524669ed
46e15f7d42e11f7d
407c33a1007e33a1
88e0f4ab8ae0f4ab
ea3faf60ee3faf60
6e60b0756e60b075
d1577fc5d1577fc5
cee487a2cea487a2
592a86c7592a86c7
5974645c5974465c
c3d4b1bfc3d6b1bf
f3673e69e3673e69
0c9f654d0c9f654d
1659747d1659747d
c97b0af4c97b0af4
1412e4501412e450
8b7e28cd0b7e28cd
998b28d5998b28d5
fc8e5989fc8e5989
4d4cb4654d4cb465
15f91f3b15f91f3b
c0d1ff46c0d1ff46
156bb56b146bb56a
b06dffaab06dffaa
5279f9ce5279f9ce
07555c6307557c63
27c2231a27c2231a
3b302e913b302e91
7b214cc87b214cd8
dead38bbdead38bb
ae3d8863ae3d8863
39f69f6039f69f60
8bcd3d7c8bcd3d7c
d49609b0f49609b0
c454735bc454735b
74d6f6b174d6f6b1
7bea59b75bea59b7
fff9d9d0ff79d9d0
213ca28b213caa8b
bbf014cdbbf014cd
b7e4ff56b7e4ff56
e72f6bf5e72f6bf5
43f105db53f105db
f51e6c66f51e6c66
2eda43952eda4395
73d7e69d73d7e69d
03869abc03869abc
aabc0499aabc0499
826c5bb6826c5bb6
b6d9eb74b6d9eb74
fe3aa682fe3aa682
f33b4449f33b4459
47f1f7ff47f1f7ff
1563731f9563731f
f31120c0f31120c0
e754d2f2e754d0f2
df508a16df508a16
aec4d67baec4d67b
305610e7305610e7
faccb942faccb942
08f36dfc08f76dfc
2c8c0f552c8c0f55
f791723af791723a
78f5ec0978f5ec09
33a3610233ab610a
2d0bf2532d0af253
844ec2db844ec2db
7dca4cf77dc84cf7
4b22cd144b22c914
2ec41d002ec41d00
3e8487623e848762
efc8a483efc8ac83
b58559bbb58559bb
c0a90425c0a90425
df01d4badf01d4ba
aa57594caa57590c
962d0c6f962d4c6f
4816b848c816b848
5771609557716095
6c534e646c534e64
eec07969eec07969
128d94e2128d94e2
470bdf8c470bdf8c
570e460e570e460e
9e95ee9f9e95ee9f
3525d9653525d965
e79c166fe79416e7
4112360b4112360b
4d58f0364d58f036
b854d875b854d875
301dd79d101dd79d
29b8209429a82194
922a3434922a3434
4d76bcf74d72bcf7
9e3492739e349273
8e0991fb8e0991fb
58828b1418828b14
90dd1d5990dd1d59
ff29034fff29034f
f4ba8a7bf4ba8a7b
48c258a748c258a7
ee650ffeee650ffe
b3750e89b3750e89
2fd85b702fd85b70
6f5b651c6f5b251c
812f9c72812d9c73
3666f7d13666f7d1
41cb2ad941cb2ad9
1022beb71022beb7
33a1527833a15278
fd786153fd786173
a7da5e86a7da5e84
4b1020554b102055
b8fb160cb8fb960c
f1512a0ef1512a0e
37420f7537420f75
72327ba972327ba9
6c25bb216c25bb21
bb6c4dcfbb6c4dcf
8f2b77118f2b7711
80570e1780570e17
22775f5922775f59
dbb4edbedbb4edbc
decf52f1decf52f1
9b1e98599b1e9859
579d7a24479d7a24
2a2cd3292a2cd329
171ef2ec171cf2cc
bfb07187bfb07187
30931dea30931dea
fa4a6e49fa4a6e49
b7d05100b7d05100
25e8cdb525e8cdb5
cc4f69dccc4f69dc
bda805c4bde805c4
870e9ffe870e9ffc
f175a188f175a188
7cd389a17cd389a1
ace85e3bace81e3b
fb29bc51fb29bc51
3aa7120038a71200
1c1fdc1c1c1bdc1c
a9f93b01a9f93b01
9b2e0e3d9b2e0e3d
7646f7827646b782
7bb397627bb39762
15dadf1015dadf10
936e5121936e5121
b3278e93b3278e93
f51fe17ef51fe16e
d0523cead0522cea
0a412cf80a412cf8
4961cb624961cb62
0c1c5bcd0c1c5bcd
3a293c553a293c55
cc696904cc696904
b49729c3b09729c3
b2a6f7e5b2a6f7e5
9d7c1d929d7c1d92
95fbab4c95fbab4c
6a1f28036a1f2803
2d212d1c2d212d1c
920ac19c920ac19c
6272c4c5e272c4cd
57d2ba8f57d2ba8f
436a1f54436a1f54
83e2ffe083e2ffe0
2bfd65822bfd6582
796acdfc796ac5fc
5c46c2635c46c263
d5731453d5731453
4bae98ad4fae988d
c6346c8bc6346c8b
fae465a8fae465a8
aa527106aad27106
9cc2d9359cc2d935
9e6dd6939e6dd693
6ef6f4ad6ef6f4ad
4f6d410e4f6d410e
90fa808990fa8089
e34cbb62e34cbb62
e09f4c33e09f4d33
13bd103213bd1032
e7951d72e7951d72
e4b28225c2b28225
3fc039f83fc039f8
9dd4c7a79dd4c7a7
da0fdc58da0fdc58
9090176990901769
540e9630540e9630
125538f7125538f7
8661642486616424
46e68c9446e68c94
7da12e777da12e77
6da8487b6d284879
c3a02bc3c3a02bc3
81c649e981c669e9
41a41fc041a41fc1
fd43c5ddfd43c1dd
1c4aaa631c4aaa63
823f415b823f415b
195b87c5195b87e5
70f4b00060f4b200
9358b3ed9358b3ed
2b1aac2d2b1aac2d
cef6d8dbcee6c89b
7e4830787e483078
365cef21365cef21
c6ca90dfc6ca90df
aa160f92aa160f92
c7ccbe3bc7ccbe3b
86c18296a6c18296
d7234b9ed7234b9e
e6fc3c2de6fc3c2d
8e9f12fa8e9f12fa
0e8ed9610e8ed961
7dda331e7dda331e
ec8c7e90ec8c7e90
6c5ce77f6c5ce77f
71415d3271415d32
cc65867ccc65865c
0e2b52d28e2952d2
6223123d6223123d
681bdbf6e81bdbfe
9272e6269272e622
baae7ffabaae7ffa
3bdab6c43bdab6c4
bdceb1fcbdceb1fc
bbd113babbd113ba
c9252f49c9252f49
b89977bfb89977bf
d938eb38d938eb38
a5a7d80aa5a7d80a
b47e63d4b47e63d4
256a5b37256a5b37
d85d1ebad95d1eba
06d8babe06d8baba
832d6b61932d6b61
ffbfb710ffbfb710
b2b612c4b2b612c4
f12333c8f12333c8
2562803125628031
0c7d03d10c7d03d1
3679f1383679f138
5f292ac05f892ac0
3c788e283c788e28
602ba87a602ba87a
1fafb6e41fafb6e4
4a6c4d0a4a6c4d0a
286d2bbd286c3bbd
0c84483e0c84487e
71e18a6b71e18a69
5330ef8a5330ef8a
8335a3818335a381
417d4e6d417d4e6d
7154e8d3f154e8d3
37dde43337dde433
1de3cd9c0de3cd9c
4dc1063f4dc1063f
800f38d6800f38d6
6d2bd6586d2bd658
8d64dbc68d64dbc6
b61b01c7b61b01c7
bc650b2dbc650b2d
a36a9d56a76a9d56
7c7184867c718486
91e7eaf191e7ead1
a6ba0167a6ba0067
fd93aad2fd93aad2
23119f7323119f73
82f4531b82f4531b
f1707471f1747471
8441549284415492
dad455d0dad455d0
9e8900459e890045
6f3253b46f3253b4
b9e42fb3b9e42fb3
6e5bd0c26e5bd0c2
b1519af7b1519af7
938876e792887ee7
59901f4d59901f4d
f9e7e306f9e7e306
b04d0314b04d0314
3ad4bde43ad4bde4
50323ab850323ab8
1970463439704634
07c98b1807c98b18
9c3f1de09c3f1de0
ed2fd535ed2fd535
5477524a5477504a
6832b42f4832b42f
c2d99472c2d99472
dea096dbdea096db
78a5eca578a5eca5
a2b85f18aab85f18
8dbc595a8dbc595a
d1c6f54dd1c6f54d
99b35e26b9b35e26
350ec9e9350ec9e8
ad8572c1ad8572c1
68263d2068263d20
4170c9b54170c9b5
fb869476fb869476
b24fb6edb04fb6ed
a23b15d9a23b15d9
61b114f760b114f7
28b93b5b28b93b5b
9537d0029535d002
fc28a6bcfc2ca6bc
167e309f167e309f
a72dfb44a72dfb44
b5eccf41b5eccf41
d4d2c97dd4d2cd7d
222a4453022a4453
83bd341b83bd341b
5e6516575e651677
7e3c248c7e34248c
4ddfd3c04ddfd3c0
2c0b4f132c0b4f13
b3d2072db3d2070d
e73e6394e73e6396
26016b9f26016b9f
a0aa7196a0aa7197
5875b36a5875b36a
aece87daaece87ca
bf00a856bf00a956
2d503d612d503d61
35b797e235b797e2
00efe64d00efe64d
420e9668420e9668
dff74ef6dff74ef6
20be9c9720be9c97
96f3310f96f3310f
54fa010254fb0102
1e4a130d1e4a130d
5a65d8515a65d851
6f825e6e6f825e6e
ab85bcdcab85bcdc
ef596bfaef59ebfe
85ffebf285ffebf2
e8428a46e8428a46
4abf9bf84abf9bf8
6088b6526088b652
f5fea479f5ffa479
d223b96ad267b96a
a1a5b7b4a1a5b7b4
b85e6488b85e6488
d35d4cc9d35d4cc9
1e51d7340e51d734
77d16da777d16da7
7c1f6cba7c1f6cba
ee313a33ee313a33
2a493a453a493a45
62f3a8c862f3a8c8
5e7f20495e7f2049
04316c6a04316c6a
c5e6a667c5e6a677
cc176b49cc176b49
e6bcfc89e6bcfc89
9e92e66d9e92e66d
5c8020445c802044
56049db056049db0
086e731a086e731a
5c70ebbc5c70ebbc
6454d57d6454d57d
d3efbadad36fbada
ffa38884ffa28884
de0babfade0babfa
a7de411ba7de411b
f77e3418f77e3418
74c1d4d574c1d4d5
7a05d6b77a45d6b7
5054577e5054577e
7867f75b7867775b
588afc20588afc20
8e0055ef9e0055ef
19e9f6d919e9f6d9
0a73beae0a73bfae
4f7772054f577205
6c4d169d6c4d169d
e6e12a3ce6e12a3c
b43ccd4ab43ccd4a
14b8f56514b8f565
3274483f3274483e
158556cc158556cc
d8d0f163d8d0f163
90385ec890385ec8
42af64cf42af64cf
8fe3ba01afe3ba01
272d682b272d682b
98cc28b198cc28b1
8fdabde28fdabde2
603f6a0d603f6a0d
70b87cce70b87cce
88527b9a8c527b9a
0065e9ec0065e9ec
a5c83e0da5c83e0d
29237c472d237c47
dd44300bcd44300f
9c2c8e609c2c8e60
1d5e0ae91d5e0ae9
84b65fd284b61fd2
6421aa5b6421aa5b
18a6d39958a6d399
84d11c8b84d11c8b
10a3b0e710a3b0e7
18b14b6518b14b25
d2e80ffcd2e80ffc
146c58fc146c58fc
b92e224bb92e224b
c2d7522dc2d7522d
5556306455563164
34cd030b34cd030b
95d39c9c95939c9c
6b0272006b027200
ef927797ef927797
4cd8eb364cd8eb36
099cf0f1099cf0f1
b17cec25b17cec25
3db2ff5b3dbaff5b
dfe1bdcbdfe1bdcb
07a8139c06a8139c
ea64c220ea64c220
ab2d9e27ab2dbe27
fee43569fee43d69
7779ca2e7779ca2e
191925b1191925b1
2b1a5dd92b1a5dd9
3fe9ac5e3fe9ac5e
a32d6742a32d6742
942219dd942219dd
905907ba905907ba
152cf5d2152cf5d2
0513ceb80513ceb8
bfd442debfd442de
abb85be6abb85be6
a09101dca09121dc
988de4ac988d64ac
3fabfef53fabfef5
850fd231850fd331
26d45fa026d45fa0
0830dffa0930dffa
0cba6f6c0cba6f6c
6961c2cd6961c2cd
4baea6d64baea6d6
7e2f96567e2f9656
f91ddbb9f91ddbb9
b6dce82cb6dce82c
463e565d423e565d
77019b917701db91
788080d37c8080d1
8087c51d8087c51d
81a4e4a181a4e4a9
39e38d9e39e38d9e
ea92f5cbead2f5cb
d44c09d4d44c29d4
912b1507912b1507
a549e1e0a549e1e0
757dd6c6757dd6c6
5416227754162277
23793edd23793edd
183bf933183bf933
90cdc0bf90cdc0bf
763b6799763b6799
5c068a265c068a26
7720c1d17720c1d1
4789193e4789193e
c784f6e5c784f6e5
cb24202bcb24222b
8ecb9f2f8ecb9f2f
156dbde6156dbde6
7dba7c2b7dba7c2b
d36b50cad36b50ca
9a40250d9a40250d
068d9597068db597
f223e03af223e43a
b9be4c08b9be4c08
bc570b32bc570b32
71b4c1e971bcc1e9
3fdb530e3fd3530e
492b9061492b9061
3525040e2525040e
38a7724730a76247
260d7d9d260d7d9d
4b50a4dc4b50a4dc
5f1de52a5f1de52a
7ab21f4e7ab21f4e
5e168ab45e168ab4
4ae9e93a4ac9e93a
5ad81a5a5ed81a5a
f99ad352f99ad252
c3a890a6c3a890a6
9ada29499ada2949
378a1f30378a1f30
b468d430b420d430
439b256d439b256d
6bdff7206bdff720
e6a9d4ede6a9d4fd
42868bc342868fc3
f50a0ab1f50a0ab1
ffa6b524ffa6b524
51a761a851a761a0
56ad6aaf56ad6aaf
69f1b10469f1310c
959cb703959cb703
a5069176a5469176
d56052c9d56052c9
cc999d55cc995d55
e5988133e5988133
6ca51f636ca53f67
c5425700c5425700
33c36c0a33c36c0a
da1a3bb7da1a3bb7
af899056af899056
472d5eb8472d5eb8
4ca378534ca37853
8bad05898fad0589
aaa0633faaa0633f
07ae3a9607ae3a96
65a1c51465a1c514
a8f517c7a8f51747
0ca4d8760ca4d876
1202308112023081
26a457a726a457a7
602bdb60602bdb60
de0359dade0359da
b6ce9b69b6ce9b69
9055c5809055c580
6b06f51d6b06f51d
9a5f7beb9a5f3beb
359bda8b359bda8b
ea813a11ea803a11
95b4bf6195b4bf61
88ac86c780ac86c7
b42a3355b42a3365
752add85752add85
65e1eb6565e1eb65
a2acd46aaaacd56a
f36ea9faf36ea9da
9790e9829790e982
dc3d7195dc3d719d
90a65b5c90a65b5c
75860d5975860d59
10871d5010871dd0
a28b4964a2cb4974
0c2cd2d60c2cd2d6
2d9478af259c78af
7d4088617d408861
336f4578336fc578
f5f7f934f5f7f934
0b68c9180268c918
6a0359ca6a0359cb
73d45b2f73d45b2f
32168ec832178ec8
19ec03d709ec03d7
80038c1780038c1f
a50ddcc2a50ddcc2
f7b78481f7b78480
451bdd22451bdd22
1b5dce431b5dce43
1201dc1f1201de1f
b043ba93b043ba93
1cd4ef2b1cd4ef2b
2207823622078236
c52f8748c52f8748
e6a6375fe6a6375f
f049bb6cf049bb6c
1090494d1090494d
bc39013a9d39013a
d1f099aad1f099aa
74cc361e74cc361f
a043ee6da0c3ee6d
df2dadbedf2dadbe
6e0141bb6e0141bb
fbaeea41fbaeea41
0ab51f2a0ab51f2a
79f708ea79f708ea
1ed20cfd1e520cfd
870d51ef870d51ef
2476e466a476e466
f27f4fecf27f4fec
01b608fa01b600fa
623f87cf623f87cb
786065f9786065f9
f59b5260f59b5260
55a9daf255a9daf2
2d94a1ef2d96a1ef
effe5b4aeffe5b4a
ce8e4ebbce8e4ebb
7eba6ce35eba6ce3
c741250fc741250f
217e6444217e6444
85720db485720db4
7fc6bc1f7fc6bc1f
1975eb4c1975fb4d
9009fb489009fb40
f3ba9dfbf3bb9dfb
d072a406d072a406
0e97a0a80e97a0a8
866f30c6862f30c6
9ba549139ba54913
6cbe6ca96cbe6ca9
a2aec7aba2aec7ab
dbf0cdb8dbf0cdb8
c424bb624424bb62
ac05b620ac05b620
58492b3a58492b3a
a4ca6be2a4ca6be2
599988d9599988d9
c72be7e2c72be7e2
d072b4a1d072bca1
f567f72bf567f72b
ee1002eeee1002ee
8d8b35928d8b3592
3fd90ec53fd90ec5
6bdb1d716bdb1d71
f5314ebff5314ebf
ea5383c0ea5383c0
0d9424c50d9424c5
e468ba1fe468ba3f
51174051d1174051
be1d93e4be1d93e4
b678f247b678f247
821f75c4021f75c4
125d8307125f8307
86ec2c9d86ec2c9d
935ff1e8935ff5e8
0cbc40cc0cbc40cc
08efdabd08efdabd
d590c5d0d590c5d0
f30b01a1f30b01a1
14aa935914aa9359
b05b44af905b44af
365b0d34365b0d34
5e4aa4f15e4aa4f1
e7b71bace7b71fac
850e6eb8850e6eb8
35bc82dc35bc82dc
5bd31f995fd31f99
c58b6183c58b6183
f6176208f6176208
efe90740efe90740
7f87070f7fc7070f
f55fa538f55fa538
45c920f745c920f7
d9fc135cd9fc1b5c
3db8582cbdbc582c
629eea02629eea02
1d5a2d4b155a2d4b
105ba8e5105ba8e5
2c7c67092c7c6709
d88552b8d88552b8
921eb006921eb006
f67b5877f67b5877
6c04f12b6c04f02b
1e25d7241e25d724
6402c7dd6402cfdd
f83ec85af83ec85a
f2b9930ef2b9930c
a28b47dda29b47dd
0675941d0675941d
da389a72da189a72
7fc07ddd7fc07ddd
cbd666cbcbd666cb
7ebd8d8c7ebd8d8c
38114e9138114e91
b387cc90b387c890
88742bf388742bf3
29be3ba829be3ba8
11b235e511b235e5
832a9827822a9827
19c35cf719c35cf7
8b031f098b039f09
5141d0865145d084
83b9b9c78339b9c7
cf9c2f48ef9c2f48
40a58cfd40a58cfd
80f717ae80f717ae
9b5cb281db5cb291
0adb191b0a5b191f
6632d84a6632d84a
23d8530c63d8530c
12a0cbc010a0cbc0
fd798322fd798322
c0555ac4c0555ac4
d4f69aacd4f69aac
f36f7be4f36f7bec
4bc979134bc97913
e71f1ddfe71d19df
ccb038beccb038be
1a85acd21285acd2
571719d2571719d2
3932c9f63932c9f6
d62cf685d62cf685
7e8197cd7e8197cd
0f20a0de0f20a0de
22c37b7b22c37b7b
b9f4431cb9f4431c
a0c71792a0c71792
782c9e52782c9e52
a291459da291459d
dff6803ddff6803d
e92bb7fbe92bb7fb
fecb7f7efecb7f7e
3da2c5743da2c574
d9fe3ba3ddfe3ba3
f4fb406af4fb406a
26a1346226a13562
46b84c0e46b84c0e
1b3cfc3c1b3cfc3c
f4609f20f4609f20
e6a9efa6e6b9ef86
0d819b1b0d819b1b
3238b2743238b274
bc359b72bc359b72
54a99d2754a99d27
37c9b4fb37c9b0fb
ad68014cad68014c
0412c7480412c748
0623a6d20623a6d2
2fab5d3f2fab5d3f
e82ef916e82ef916
dc771416dc773416
2fd4c4262fd4c426
01d13f8701d13f87
032fb8a4032fb8a4
5ab7e30c5ab7e30c
d1b1f8a9d1b1f8a9
ff680dc5ff680dc5
d655183ed655183e
26b8e33026b8e330
3858ca923858ca92
85eff42585eff425
355cd74d355cd74d
eb8183626b808362
e8ef973be8ef9739
bfeca458bfe4a458
099404b5099404b5
9c65b3ef9c65b3ef
62fdfeba62fdfeba
171833a2171833a2
a1407681a1407681
e7393532e7293132
3a9c26963a9c2696
31fbffb131fbffb1
5de99d475de99d47
235cf7fc235cf7fc
b9cba3f8a9cba3fc
0fc0daea0fc0daaa
a81de751a81de751
dba673bbdba673bf
beacf110beacf110
5e3419945e341994
35e66be635e66be6
c87e76d3c87e76d3
a3ee28f723ee28f7
f46b9ec5f46b9ec5
e88fab00e88fab10
2110da622110da72
10cd008310cd0083
10c006a430c006a4
d34bab13d34bab13
4f680f884f680f88
525b3b80d25b3a80
bc2eebb6bc2eebb6
5a61265b5a61265b
4786a4c14786a4c1
6d9f55646d9f5564
388944ce388944ce
104dc91b104dc91b
215528f6215528f6
ac06b9b6ac06b9b6
c91cb66fc99cb66b
f4985d2af4985d2a
4a1eb66f4a1f966f
cc2fd2e2cc2fd2e2
de0c80fcde0c80fc
98b3e8de98b3e8de
ae026554ae026554
5e5a24245e5a2024
3490d8e83490d8e8
5400a2145410a214
b4ad93bfb4ad93bf
61f3290661f32906
c312340bc712240b
0590db460590db46
7bb83ca37bb83ca3
bd8b5446bdcb5446
2bcd6be82bcd6be8
00584e1a00584e1a
23dd60e623dd60e6
149ab204149ab204
3db364083db36408
b6e77331b6e77331
ad4355dbad4355db
88af4a9488af4a94
793a0448793a0448
d2183593d2183593
9392b1a59392b1a5
5beb73105b6b3310
688579ac688579ac
2c66774e2c66774e
64309fcd64309fcd
7b19e0817b19e081
3bb9a66d3bb9a62d
c36563d7c36563d7
f7548969f75489f9
c108a88cc108a88c
ab37b304ab37b304
440b1364440b1364
d16a28f0d16a08f0
b802b9d1b002b9d1
446566a844c566a8
43acf76243acf762
b36e77f9b36e77f9
2a362f162a362f16
0fe1ac180fe1ac58
4b42e2164942e216
436bced5436bced5
1a9a52921a9a5692
4952528949525289
84c9303284c93032
75bc3ae275bc3ae2
79189a8b79189a8b
1009a4fd1009a4fd
97ab074897ab0748
31e0938731e09387
7d8466907d846690
dd71c998dd71c99a
5cbb46ebdcbb46eb
d7d897ffd7da97ff
ff3405e6ff3425e7
bcce82b3bcce82b7
c5a59089c5a59089
45e32a7c45e3287c
adb39f0eadb39f0e
6ba374406ba35440
914f33c9914e33c9
d8ea1ffcd8ea1ffc
b29d2f0cb29d6f0c
f0a87bb9f0a87bb9
23ede8c323ade8c3
3298d5583298d558
dce74797dce74797
9bacab05bbacab05
ae929f08ae929f18
f4c025cef4c025ce
dc3264c7d43264c7
cc960e62cc960e42
a40c943ea40c943e
92b36dc992b36dc9
424a0697424a0697
2588646925886069
0be5c2920be5c292
9db19f4e9db19d4e
a9e0bf84a9e0bf84
8cdce81d8cdce81d
7220976272209762
237590c1237590c1
ac75b8b9ac75b9b9
5b2cc14e5b0cc14e
85b03bf085b03bf0
648ebc6b648ebc6b
1edd359d1ecd359d
df020604df030604
eb8ae66deb8ae66d
88f5f0a788f5e0a7
aad399f9aad399f9
e5089322e5089322
a1c75deea1c75dee
318c94ac318c94ac
b20ab8c1b20ab8c1
d1da4b7cd1dacb7c
1c5729700c572970
530fdb4d530fdb4d
e985a1dce985a1dc
f2044899f20c4899
d0ec31a3d0ec31a3
853f8459853f8459
6a0db6386a0db638
9816ea091816ea09
297d654f297d654f
9fcb866e9f8a866e
cac7e804cac7e804
4d9311bf4d9311bf
0f13f2f20f13f2f2
81020df1810209f1
d6362bead6362bfa
733859bc633859bc
f4bba2d8f4bba2d8
47efaa0a47efac0a
b61f6214b61f6214
1aa0d4775aa0d677
29e3014a29e3414a
c1c2c412c1c2c412
f112b71ef112b71e
5469edae5469fdae
91786528d17a6528
f2fb000bf2fb000b
7df43a8d7df43a8d
f27967a7f27967a7
c3ed3aebc3ed3aeb
5f2c70d65f2c70d6
f770753cf770753c
655e2029655e2029
362a9f41362a9f41
0c6814be0c6814be
4bff83a34bffa3a3
7a21d71c7a259f1c
340b6ae2340b6be2
faa2a8bbfae2a8bb
7955d5457955d545
0d375c5a0d375c5a
0aadbeff0abdbeff
f1cb3b5cf1cbbb5c
a232de2ea232de2e
11af511111af5111
64f3ff5e64f3ff5e
440c3816440c3816
6c4621c96c4621c9
92834c9992834c99
49a8cee149a8cee1
65bdf22a65bdf22a
fb39e04dfb39f04d
f747bd8cf747bd8c
08d8159008d81590
987cc474997cc474
3e7cb9553e7cb855
55aeb91e55aeb91e
f1e220f3f1f220f3
1d2d7f7e1d2d7f7e
0b35d5501b35d550
5204031252040312
38a8aa6639a8aa66
ff39e9b2ff39e992
03a5a64b03a5a64b
4878ec264878ec26
df7753fbdf7753ff
6fd700886fd70088
766a79f3766a79f3
f32c0735f32c0735
b0bc3355b0bc3355
ebb481fbabb481fb
5bed50c25bed50c2
a8f1db04a8f1db04
5464b73d5464b73d
9c54039b9c54039b
24b85fe734b85ff7
ee6e7e3bee6e7e3b
42579e5d42579e5d
14a28a0b14a28a0b
47dd3dec47dd3dec
6543daf56563daf5
ba86c3b5ba86c3b5
186bc417186bc417
82b5a5c382b5a5c3
95ec5401d5ec5001
2c6198d72c6198d7
10dc26d310dc26d3
0453553f0473553f
10c6151a10c6151a
8770d65e8770d65c
c0607a63c0607a63
d0cd67d1d0cd47d1
17e415ac37e415ac
85637ce585637ce5
d6c5c0b8d6c5c0b8
f34990cff34990cf
2e0fd03f260fd03f
32b3071232b30712
3123ac023123ae02
7e72c9797e72c97d
351a013d351a013d
ae6977c0ae6977c0
56da7a7c56da7e7c
beb44afdbeb44afd
6f497a0b6f497a0b
a116b4d4a116b4d4
20a8be7220a8ae72
9810a7049810a704
590fa6a8590fa6a8
aca1d092aca1d092
6633c1656633c165
5294004f5394004f
e1a857aee1a857ae
ef20fb71ef20fb71
46ff92c446ff92c4
7ce947f17ce947f1
c4cddd30c4cddc30
