a3b3e3dca3b3e3dc
7cbe16277cbe1627
3643695036436950
be20242cbe202428
c1d198b1c1d198b1
7de725207de72520
d37e36efd37e36ef
8605a73c8605a73c
420ee544420ee544
f21b6d5bf21b6d5b
12288c2f12288c2f
f7547985f7547985
c3bae2a5c3bae2a5
043988ac043980ac
93a4ac3c93a4ac3c
5562f3e65562f3e6
9a5475399a547539
c3c74391c3c74391
7f418e957f418e95
a0e9b1fca0e9b1fc
2a0dda3b2a0dda3b
e9752e57e9752e57
9768152797681527
b30056cfb30056cb
18b8a6cf18b8a6cf
62916a3762916a37
67e549de67e549de
93a6300e93a6300e
d474e6a9d474e6a9
8b59bd108b59bd10
e3256bb1e3256bb1
e4e8dd93e4e8dd93
0dcd7d640dcd7d64
9986fc8a9986fc8a
144c9be0144c9be0
19cf335219cf3352
4595ac414595ac41
5a3916655a391665
25b9846d25b1846d
6c05cc4e6c05cc4e
af755e2daf755e2d
5a6605305a660530
2d4032ce2d4032ce
2713cc912713cc91
f3c087e2f3c087e2
b8cd0695b8cd0695
6dffd9c16dffd9c1
d480a461d4c0a461
2a5d73832a5d7383
177b0ee3177b0ee3
3461f83f3471f83f
55a095f355a095f3
761827a776182787
5413c1015413c101
85cdd2f385cdd2f3
e00230d6e00230d6
f191ec12f191e812
409b2152409b2152
cdfaa76fcdfaa76f
61a8885661a88856
14af8b6d14af8b6d
3307056333070563
f234e442f234e442
522e1eff522e1eff
62d6489a62d6489a
4199f2034199f203
93ff455613ff4556
6380139b6380139b
bc079c82bc079c82
d1f64264d1f64264
7b23e6687b23e668
9592204a9592204a
c6737ed5c6737ed5
718f2a20718f2a00
c0a439a2c0a439a2
8c8cf4eb8c8cf4eb
5bde022b5bde022b
deeb0490deeb0490
7b6a584c7b6a584c
7dec1b8b7dec1b8b
752f8ef8752f8ef8
41d744be41d744be
895ca9d5895ca9d5
98228a0998228a09
7fbbb6917fbbb691
a8eb7e6028eb7e60
e181ac72e181ac72
9c84c36c9c84c36c
b632c33db632c33d
9eb96dea9eb96dea
68da38eb68da38eb
53b6646753b66467
eb9e4fdceb9e4ddc
a3c2e31ca3c2e31c
653af25b653af25b
c86abcfbc86abcfb
79f8113179f81131
fee910b1fee910b1
4883feb54883feb5
20503a5b20503a5b
74402f2974402f29
84b6823384b68233
c9b097ebc9b197eb
55b7615d55b7615d
24b3d0bf24b3d0bf
6d931d346d931d34
6efe470a6efe470a
e3091528e3091d28
edfd2fa4edfd2fa6
a68f2bdca6872bdc
891663ba891663ba
1a5d965a1a5d945a
80ca288b00da688b
8a1d64448a1d6454
c7736391c7736391
4dd4d5324dd4c532
14a256fe14a656fe
625c31e1625c31e1
5c0120335c012033
83b64e5083b64e50
34b8effa34b8effa
fd020abdfd020abd
1daa31231daa3123
0d495f1a0d495f1a
b5e1975cb5e1975c
362242ef362242ef
c5ded4e4c5ded4e4
0b5fb5090b5fb509
b0605f4eb0705f4e
cccbba2dcccbbb2d
37ae5bd937ae5bd9
55e2e47e55e2e47e
8f128d908f128d90
3d6bee403d6bee40
2ac320c32ac330c3
04ec61b404ec61b4
225bc0cd225bc0cc
ebd5c3dcebd5c3dc
27a128e027a328e0
8951243189512431
4cd010c14cd010c1
d946e76dd946e76d
14c690b114c690b1
eb044ab4eb044ab4
19aa3ded19aa35ed
c1cb34e9c1cb34e9
3f26adb73f26adb7
1531b1751531b177
157a017c157a017c
c2d04f10c2d04f10
c0a0debdc0a0dead
9886e3a19886e3a1
72da67eb72db67eb
71aaf3c171aaf3c1
ff4d4209ef4d4209
9aeda7a19aeda6a1
e3dd8c24e3dd8c24
185005f3185005f3
6782501567825015
a07d38e3a07d38e3
98da267e98da267e
db7560d1db7560d1
cbc8dd8ccbc8d58c
d41806afd41806af
264d7c90264d7c90
7c587ca17c5878a1
e730104ee7305046
94995c02d4995c02
67a710db67a710db
4ab3a57b4ab3a573
850b1870850b1870
f579d7aaf579d7aa
45319cd645319cd6
9f21ab239f21ab23
d9a463d4d98463d4
8a4eeaf58a4eeaf5
8e94f8ac8e94f8ac
dcce9c65dccedc65
d1cbd9d4d1cbd9d4
03c4091503c40915
cf6e72d4cf6e72d4
59f7b5b359f7b5b3
ac95ca41ad95ca41
cbb095dfcbb095df
75653a1a75653a1a
fb8d99e8b98d99e8
e17bff16e17bff16
0b6eeb4c0b6eeb4c
d2bf26aad2bf26aa
7388e14073c8e148
67380e6667380e66
f28be60ef28be60e
347efd53347efd53
4bf52d1f4bf52d1f
bfcce828bf8ca828
18111aeb18111aeb
d34acc51d34acc51
99306b5199306b51
1b98b8511b98b851
1cf941b01cf941b0
f9c03d38f9c03d38
eb9b0869eb9b0869
b19bb9ccb19bb9cc
acef0e2fac6f0e2f
332988a8332988a8
11fb8f8611fb8f87
98e8684598e86841
72d68f4672d68f46
dbec49cadbec49da
56de3a4d56de3a4d
eeffac44eeffac44
bc63beb0bc63beb0
137e37f2137e37f2
6042bc586042bc58
2ba95fe30ba95fe3
7884402d78c4402d
09ef0ede09ef0e5e
9bc5b8c09bc5f8c0
2d922fbb2d922fb3
2e2c69622eac6962
a117b52ca117b52c
da7138f4d27138f4
1197890511978905
f3367882f3367882
ea66535dea66535d
da998ffcda998ffc
d1f99217d1f99217
4d2281d34d2281d3
286f9190286f9190
6f01edd06f0bedd0
8d5f8b28ad5f8b28
3b1c62b13b1c62b1
f0f6e3a9f4f6e3a9
4558749945587499
8527a4d18527a4d1
8e06878a8e06878a
d8011492d8011412
1818d6141818d614
454f0b4f454f0b4f
50ef55ad50ed5dad
faa3ef0afaa3ef0a
a2f3dbeaa2f3dbea
c73d4824c73d4824
ea109e5eea109e5e
920ffbf8920ffbf8
9014ed949014ed94
b114ce6bb114ceeb
a0b3208ae8b3288a
043c968c043c968c
3ce66fef3ce66fef
7d7c48ca7d7c48ca
d36ad90dd36ad90d
66fad5aa66fad5aa
f6fb8dc3f6fb8dc3
e94a7d17e94a7d17
0ccc462c0ccc462c
970efb91970ef391
92a3aefd92a3aefd
d5889890d5889890
5deff9dd5deff9dd
1541441015414410
396a827f396a827f
66b255b366b255b3
80c3480c80d3480c
1e742c311e742c31
4ae543bc4ae543bc
fe7b8bb8fe7b8bb8
c9da7ca2c9da7ca2
1a6a89df1a6a89df
39438aee39438aee
58ad368f58ad368f
327fbbe4327fbbe4
430cba95430cba95
2e8263c42e8263c4
3dba79cf3dbe79cf
b8b8a39eb8b8a39e
783f4289783f4389
59234a3a59234a3e
18ac672318ac6723
4091bc2f4091bc2f
9c21a91b9c21a91b
a2558e68a2558e68
04ab88e504ab98e5
52c11b7852411b78
d6cb5086d6cb5086
3f7ac7363f7ac736
693c1067693c1067
b34a64ecb34ae4ec
0ce261490ce26149
eaeb42daeaeb42da
56cec06a56cec06a
77ed986c77ec986c
45d9ce9344d9ce93
f22b88acf22b89ac
59ad0c8759ad0c87
dede9d6fdedf9d6f
0c69f2470c69f247
d46f58dfd46f58df
0153af460153af46
55bf281955bf2819
154e0a3f154e0a3f
930dd57f930dd57f
550a01b6550a01b6
86ccff2e86cddf2e
8ca1bfd08ca1bfd0
e4d8f14be4d8f14b
3ce9ab293ce9ab29
e6a11a16e6a11a16
264f4982264f4982
3b3222653b322265
6bc3aada6bc3aada
0c587a6e0c587a6e
ccb91d58ccb91d58
51dc3e8651dc3e86
3df609a03d7609a0
e65f5b7b665f5b7b
98a248ff98a248ff
8090b2069090b206
e45ff3efe45ff3ef
4e7e787a4e7e387a
80d43e7d80543e7d
9956f98b9956f98b
f9c0097ef9c0097e
a606ef7da606ef7d
6c08daa46c08daa4
fe5c4862f65c4862
0fa5213a0fa5213a
42d1d4af42d1d4af
ecd5b2d3ecd5b2d3
c4b5170ac4b5170a
bedc06c7bedc06c7
ba47c3b2ba47c3b2
4fa370d14fa370d1
385d2755385d6755
edcc514fedcc504f
d93f5d77d93fdd77
6d77ae6a6d77ae6a
0856ab320856ab32
4cba6b5c4cba6b5c
33c6679833c62798
d263fbb3d262fbb3
873bd1dc873bd1dc
bd9c775cbd9c775c
817f1498817f1498
f05c2610f05c2610
8ca6f4018ca6f401
4ea94f034eb94f03
2b76543d2b76543d
cdb6168bcdb6168b
a823270fa823270f
f3e5479ff3e5479f
6ac0d5ed6ac0d5ed
1822421b1822421b
716f295a716f295a
e71666aae71666aa
154d0c13154d0c1b
941b3047941b1047
e0df2205e0df2205
94d668b294f668ba
99c7efd899c7efd8
b8d96a4fb8d96a4f
a7df47f9a7df47f9
6c346cf06c346cf0
0a3557e60a3557e6
d59f65d2d59f65d2
acf537c5acf537c5
6375c0106375c030
f6cac478f6cac438
46f91c9446f91c94
8885c16b8885c16b
c5ed7cd4c5ed7cd4
a995be40a995be40
288a6335288a6335
5caf475d5caf475d
3e9693033e969303
11e203c111e20381
7804dfb57804dff5
ccde0ee5ccde0ee5
2fdec5ea3fdec5ea
c44d81ecc44d81ec
47a609bc47a609bc
aca5bb6aaca5bb6a
892379ae892339ae
3f20a93c3d20a93c
b86a4e14b86a4e14
51de6d2551de6d25
9569fae3956976e3
14107aef14107aef
8883e3318883e331
ac0864a2ac0864a2
ca3335b2ca7335b2
2b1e79182b0e7918
839b8581879b9581
3a05faad3a05faad
44e4209744e42097
0cb84c380cb84c78
c2c65ee2c2c65ee2
9076511a9076511a
00a65bbd00a65bbd
d91ee725991ee725
796875d8796875d8
fe8e0307ee8e0307
bcf5a6c0bcf5a6c4
d9b2b6cbd9b2b6cb
752fb75b752fb75b
5038050a5038050a
5b866cb35b866eb3
e48feaa6e48feaa6
7f3251d67f3251d6
2c5870d02c5870d0
e8cdf738e8cdf738
a57c4b93a57c4b93
e1399699e1399699
0ca5edfd0ea5edfd
2396bf7b2396bf7b
bc0deb3dbc0deb3d
6f5eb7776f5eb777
08f7a05308f7a053
4e5c89ac4e5c89ac
89f57e1789f57e17
540d8271140d8271
ac6ca264ac6ca264
4e876c584c876c58
9fa7bfab9fa7bfab
e9bbec57e9bbec17
845b3ec9845b3ec9
c7b41bc6c7b41bc6
4e8be0cf4e8be0cf
51f90c3551790435
48b2fd9348b2fd93
4b9f20bc4b9e20bc
2f47cc602f47cc60
9326631693266316
99c551c599c551c5
1842406918424069
67273ae963273ae9
df6efe8cdf6efe8c
51b21c1351b21c13
753fcea1753fcea1
af1a5c2daf1a5c2d
ca1767f6ca1767f6
d1d7ccd9d1d7ccd9
525039f0525039f0
e839d69fe839d69f
caed86d7caed86d7
3956e86d3956e86d
b5087c01b5087c01
80cb51d680cb51d6
4192848641928486
e66810c6e26810c6
c6596026c6596026
ed74d231ed74d231
9081ddad9081ddad
d9ea0c91d9ea0c91
0c00ae300c00ae30
e97344c5e97344c4
fce6359dfce6359d
3929d3013929c301
768f32ef768f32ef
81ad13ee81ad13ee
1378092f137809af
c0e26fc5c0e26fc5
5ab9effa5ab9effa
0ea700e70ea700e7
fb39b9cbfbb939cf
d6bc6bdcd6bc6bdc
708d74f6708f74f6
9827716998277169
42997b0942997b19
e80aec8fe80aec8f
0fa67a190fa67a09
59ef1c9159ef1c91
09569a2049569a20
7c1158e77c1158e7
49d03aa649d03aa6
af152c76af152c76
b7bd5bafb7bd5baf
64f91b1664e91b16
75cc99fc75cc99fc
c5db6a0bc7db6a0b
278aefcf278aefcf
07e2e95707e2e957
93f3e58093f3e580
e43f4ff1e42f4ff1
36ad9f2736ad9f27
18998d5418998d54
ba6a0e8bba6a0e8b
bb5c4cb3bb5c5cb2
7812b9667810b966
1942627019426270
f35a332cf35a312c
01ca4b5501ca4b55
20638e8020638e80
5022b9e15022b9e1
d1be44b8d1be44b8
646953d7646953d7
b21cf806b21cf806
d126e9b1d126e9b1
42bdef5b42bdef5b
c9339421c9339421
598a0423498a0423
ec7bacdcec7bacdc
f88b40cfd89b40cf
287ac14a287ac94a
b0abd22eb0abd22e
41847a2e41847a2e
82eb1c4f82eb1c4f
47babb2247baab22
e4462b2ce4462b2c
4903a4b34902a5f3
9ddb30fe9ddb30fe
860a8f51860a8f51
42cfc82742cfc827
f608d5d87608d5dc
e0b15e3ce0b15e3c
6948e3856948e385
1595ab681595ab68
e5676571e5676571
0a5cfb010a5ceb81
aae9635fa8e9635f
714f106f714f906f
0934668509346685
a1e12877a1e12877
fbf7832bfbf7832f
7f90b9587f90b958
d8518e59d8518e59
fe8279d8fa8379d8
4242bfe84242bfe8
0ddfb4180ddfb418
8b83d86e8b83d86e
c23b4087c27b4087
4cbf407c4cbf407c
fc26b69ebc26b69e
20fef24620fef246
b4319e3abc319e3a
9364860593648605
5af325205af32520
77326b8877326b88
01c56c3401c56c34
ada5a5abada5a5ab
f8d6ac16f8d6ac1e
1894426b0814426b
85ed9c3b85ed9c3b
fe0c87d8fe0c87d8
c38fccc7c38fccc7
114d1bde114d1bde
b8ff9b27b8ff9f27
67bc087067bc0870
8a14be7e8a14be7e
5b9e2a895b9e2a89
17e1f6b317e1f6b3
d1e140b8d1e140a8
0c476f250c476f25
4eedc4704eedc470
e6686ef0e6686ef0
19ed2ce119ed2ce1
1787f77e1787f77e
5496e9f1549ee9f1
4e181bac4e181bac
6e95b1c16e95b1c1
cb9e8c8bcb9e8c9b
6f7d8f1d6f6d8f1d
63d8f2f363d8f2f3
6c1939736c193933
387fb0bb387ff0b9
5477dfc75477dfc7
11b1d1ae11b1d1ae
38cb441938cb4419
fd401202fd423202
c211e7b1c211e7b1
d3c80b3dd3c80b3d
efe6b0c0efe6b0c0
0326d5950b26d195
26553f3326553f33
b31628fab31628fe
5d53e3bc5d53e3bc
ea5abbc8ea5a9bc8
4947945d4947945d
470ef2ba470ef2ba
bafd01b0bafd01b0
7b2c27fa7b2c0ffa
ce62c755ce42c755
d78436fdd78436fd
9245b4f19245b4f1
5942ca8a5942ca8a
2b0e20e32b0e20e3
20485d1820485d18
4ba381ea4ba381ea
7e1319037e131903
ec3ba728ec3ba728
54bdaccb54bdaccb
a410f47aa410f47a
af5e3003af5e3003
b8be1a9cb8be1e9c
c5abeab2c5abeab2
fee619e3fee619e3
25d9ddd225d9ddd2
1180844c1180844c
fda80469fda80c69
d647f651d647f655
a37a354ca37a354c
d502b12dd502b12d
37c339e737cb39e7
baf59533baf59132
cc10ff74cc10ff74
357b691b357b691b
b351a8a2b351a8a2
c8ce3e36c8ee3e36
448ec7e0448ec7e0
643a0c20643a0c20
2c5954902c5b5490
c15fd229e15fd229
b45fc5c8b45fc5c8
9540e5879540e587
9d8bd51abd8bd51a
975d0cc2955d0cc2
9306faa49306faa4
175d4ffb175d4bfb
5c5d3cf65c5d3cf6
f677eb23f677eb23
cc8f604ecc8f604e
9fefd65b9fefd65b
ebb764ffebb764ff
4aa405234aa42523
c74f55abc74f55ab
7acf220e7acf220e
a72d665aa72d665a
a1892f6ea1892f6e
6f76c8d76f76c8d7
65c5c44c65c5c44c
5446dec95446dec9
15bd16d21dbd16d2
d157e5afd157c5af
a2588b8ca258ab8c
dcde5062dcde5062
ddd61628ddd616a8
33defd4833defd48
7e9118677e911867
628ea43d628ea43d
361c931f361c931f
8b08daf18b08daf1
34c710ae34c710ae
3830766c3830366c
99a5af1f99a5af1f
9279333092793330
6325c57a6325cd7a
55c3dd1655c3dd16
227be693227be693
2f8e56096f8e5609
6d5142376d514237
9605cc369607cc36
7fff18997fff1889
8c8b03268c8b4327
cbdc9cbecbdc9cbe
65a24b6765a24b67
fb7f82b3eb7e82b3
01fb704e01fb704e
aa1e4261aa164261
b55e6c44b55e6c40
6cd676776cd67677
2ab23d242ab23d24
c4b32f4bc4b32f4b
fed44faffed44faf
2a4bd4ec224bd4ec
0a122a780a122a78
912eb4d1912eb4d1
b772617cb772617c
80119cb980119cb9
e668ba2ee668ba2e
84f8b4c384f8b6c3
f6b54e75f6b54e75
3f8415e23f8415e2
3a9dabe23a9dabe2
1e69f4ec1e69f4ec
7827314078273140
7f8ddc647f8ddc64
e832ed49e832ed49
d95661cad91661ca
f29d1828f29d1928
01c8a43201c8a432
7f832d737f832d73
24de618634de6186
316f7049316f7049
2c52b3712c52b371
bf53a980bd53a980
a8be63aea8be63ae
697b1d9a697b1dba
bbf88627abf88627
71ab7cb571ab7cb5
fbf9fb01fbf9fb01
3fca425c3fca425c
5f1b5e775f1b5e77
f122b464f122b464
40f71fd340f71fd3
b3768bf8b376abf8
60b4658660b46596
3a7d712f3a7d712f
b1341865b1349865
3d75abe23d75abe2
2633cfe02633cfe0
b25af545b25af545
b2d51150b2d11150
41b1504841b14048
a44ee058a44ee058
704af11f7042f11f
3f31a69a3f31269a
3d41e0fb3d41e0fb
abac0a98abac0a98
e0fb8d00e0fb8d00
17d3307317d33073
2221bd932201bd93
8ae094698aa09469
61e1cfe061e1cfe0
9a3aa0399a3aa039
e2ff0d79e2ff0d79
222521b2222521b2
3c5fe75e3c5fe35e
41ade51b41ade51b
0b78223b0b782a3b
d704af0ed704af0e
b5c26393b5c26383
fb99e070fb99e070
d1475dcdd1475dcd
056e43a8054e43a8
552b1beb552b1beb
772799cd772799cd
7160fb5d6160fb5d
e689ec43e689ec43
038b6d68038b6d68
6835277868352778
a4165fd0a4165fd0
6f5de9566f5de956
f44af163f448f163
b43c5b84b43c5b44
9c23631f9c23635f
1f35dd521f35dd52
4658fbfd4658fbfd
96a8ea26b6a8ea26
c61828ccc61868cc
09ffa96509ffe965
6f4efaf96f4efaf9
a0b941e8a0b941e8
8d110b158d110b15
1c4fa4c11c4fa4e1
45e1ccf905e1ccf9
2915750a2915750a
799951c5799951e5
b4e70a6cbce70a6c
07f487f407f487f4
d6eeeff2d6eeeff2
57a2aeb457a2aeb4
0302c1ac0302c1ac
c40273ddc40273dd
baf061dfbaf061df
19ad4fc319ad4fd3
0ca541e508a541e5
3e3760c23e3760c2
cf9e6bc4df9e6bc4
1ccf450c1ccf450c
047f8638047f8238
a12784f0a12784f0
231fe17f231fe17f
6df2d16e6df2d16e
badd7a96badd7a9e
500da7f6500da7f6
0e3f58620e3f5862
e661452ba661452b
8d2960688d096068
504eb1bc504eb1bc
ca5289c4cb5289c4
583929f1583929f1
cfeb66cecfebe6ce
7191cc357191cc35
05378b0005378b00
7c16c1247c16c124
95e73af391e73af3
f385e0e4f385e064
1d660bad1d660bad
8d44faae8d44faae
5298c03f5298c03f
7d46e1757d46e175
7f14a9c57f14a9c5
e25aab35e25aab35
8b4b77bf8b4b77bf
f3f3b8def3f2b8de
41c396c341c396c3
c046f92ec046f92e
f0504a77f0504a67
2a44e2e72a44e2e7
5e4da8e25e4da8e2
9c9490b79c9498b7
66b613c866b611c8
f6934adbf6934edb
ef4f482def4f482d
13e0d44213e0d442
97110cea97110cea
25c5907625c5f076
8611372586103725
87c4787187c47871
02282b5402282a54
ba383d0fba383d0f
776d35a5776d35a5
e3517eb863597eb8
dd0027acdd0027ac
dd5057e0df5057e0
b9d41adeb9d410de
a9901795a9900795
622967c8622967c8
c04e011fc04e011f
8535a3898535a389
bfa7b976bf87b976
eee5393feee5393f
1c549ec41c549ec4
915ee11b915fe11b
a44063efa44063ef
54b9e2ad54b9e2ad
ed0ac8c7ed0ac8c7
467a345f467a345f
2c030e4c2c030e4c
9689b90b9689b90b
2d995a302d995a30
2bd1e5e22bd1e5e2
df08f0a6df58f0a2
69f8454a69f8454a
760cb1be760cb1fe
1077ae311077ae31
33bcb8ac33bcb8ac
f5abca8ef5abca8e
354605df354605df
e7aa4a51e7aa4a51
ff623aa6ff623aa6
622e010b622e010b
5471769754717697
a54e38edb54e38ed
dbce99aedbce99ae
ceda98f5ceda98f5
967233a996723329
dd3be783dd3be783
01be7d9501be7d85
896af525896af525
6ff120106ff12010
b2e9b2b4b2e9b2b4
c6af2573c6af2573
80966dcb80966dcb
37c24e8237c24e82
0d8f6f010d8f6f01
83408b3d83408b3d
27b1de6627b1de66
461a4395461a4395
cc918e6ccc918e6c
2971117e2971117e
fa5384d5fa5385d5
6dd78428edd78428
e7addf5be7addf5b
bbb79bb7bbb78bb7
960b9094960b9094
473c110d473c110d
ca4403edca4403ed
e7c0e06be7c0e06b
2396507322965073
17fde34d17fde34d
36ca2fb4364a2fb8
30bfe9e730bfe9e7
ae67bf4eae67bfce
5930dd325b30dd32
e09e739ee09e739e
c5e791ccc5e7b1cc
5e661a315e661a31
13812da313812da3
c67bbeb2c67bbeb2
829c1ca3829c1ca3
ccff7b81ccbf7b81
b16d6013b16d6013
7d979fed7d979fed
d65155d2de5155d2
4d0e1cef4d0e1caf
63883ef561882ef5
8c9e83598c9e8359
faf3e33efab3e33e
e453efd8e453efd8
290903d1290903d1
e266bf8ee266bf8e
c5c15c42c5c15c42
b574e4d7b574e457
435dd38f435dd38f
62bd931a62ad931a
df070c26df070c26
35cbfce935cbfce9
e9c39f58e9c39f58
4dd62d924dd62d92
79630cee79630cee
027b2586027b2586
a8f26ba7a8f20ba7
4af258274af25827
a989cbe3a989cbe3
ec72ad10ec72ad10
caca576bcaca576b
a5c593aaa5c593aa
2ac558562ac55856
e5d8dc4ac5d8dc4a
0b1599da0b15995a
38d21bd138d21bd1
fb94f45cfb94745c
867ee0e0867ee0e0
6571714565707145
c6f34578c6f34578
689c8382689c8382
f9d306d5f9d386d5
c1f91e44c1fd1e44
83dd51ee83dd51ee
bf9db0e7bf9db0e7
960bd070960bd070
492ecc15492ecc15
4d547b1c4d545b1c
b31784d0b31784d0
b720636bb720636b
fa885084fa885084
ce0eb8a6ce0eb8a6
f0e7cc5af0e7cc5a
e01cdb27e01cdb27
b0fabb61b0fabb61
2647112626461126
18f9488c18f9488c
bd8b7d2ebd8b7d2e
3af2cc3f3af2cc3f
01794f7f01794f7f
1a15d9451a15d945
4afd163d4afd163d
3be5861c3be5861c
a6ec359ea6ec359c
c19fc1edc19fc16d
8a60786c8a60786c
9a2f75579a2f7557
4ef425c64ef425c6
93caf6de93caf6de
84bb98bf84bb98bf
7f30dc4c7f30d44c
70c7bc5c70c7bc5c
dbe2e81edbe2e81c
801e2fc5801e2fc5
fd9a7cc6fd9a7cc6
8114ed329115ed32
c7bccdd7c7bccdd7
0140f15e0140f15e
f31ba531f31ba531
8369fbfd8369fbfd
d01450ebf01450eb
0bde69610bde6961
122f1820122f1820
c71049f8c71049f8
0f391b2f0f391b2f
e9d872fae9d872d8
63158dd363118dd3
d8e0224fd8e0224f
192f3c8c192f3c8c
a0355d9aa0355d9a
9ea13d059ea13905
651eadfa6516adfb
5dc4fb825dc4fb82
d7453558d7453758
6c9209626c920962
7f80c4d97f80c4d9
86e176c286e176c2
0f2f1e570f2f1e57
9dd80d649dd80d64
9052094290520942
9b20b1249b20b124
894e569e894e569e
fb63463ffb63463b
6decf1666d6cf166
b77050deb77450de
db9d1c69db9d1c69
9f72b4ab9f72b4ab
2076527820765278
a8f3a30ba8d3a30b
6b73ee596b73fe5d
092bea17092bea17
2684028d2604028d
6bcb97c56bcb97c5
0b3b42ab0b3b42ab
9f0f0fd91f0f0fd9
8e13c5938e13c593
4b8cbae14b8cbae1
eeba9ae6eeba9ae6
a4af07aba4af07ab
1a49ee2d1a49ee2d
50aeb70d50aeb72d
0f81faa02f81faa0
017278b1017278b1
3a6d99953a659995
f79870fbf79870fb
53569ec353569ec3
e064e056e064e056
0857ff520857ff52
a74256c0a74256c0
b4c7b9edb4c7b9ed
8c9922668c992276
9f3f1bd09f7f1bd0
98c3c4a7b8c3c4a7
0ec46d4c0ec46d4c
213aba42213aba42
c70a448cc70a448c
1996550b1996550b
02d652c022d652c0
de619e37de619e37
0c38e35b0c38e35b
abdc4f81abdc4f81
100d2426100d2526
8c7bfd878c7bfd87
738cc0f1718cc0f1
e821902cc821902c
3e2bea813e2bea81
2813f34c2813f34c
2829aab9a829aab9
88f5f4af88f5f4af
17a9ca7317b9ca73
c46e9347c46e9347
07c2f20407c2f204
cca24ccccca24ccc
4edd4ae44edd4ae4
1f5e15f41f5e15f4
9e0152409e015240
cc089bfdcc089bfd
439f9bea439f9bea
04c0103e24c0103e
2118b3d12118b3d1
1de8f3991de8f399
b972bd35b952ad35
16cf705616cf6056
230bddf2230bddfa
4d15a6594d15b659
ea4db813ea4db813
6bfe279963fe2799
c5f3f2dcc5f3f2dc
c5f20e93c5f28e93
450ab65a450bb65a
cbc1b736cbc1b736
cef0f605cef0f605
689b290f689b290f
28046ff4280c6ff4
bd951846bd951846
03cda98903cda989
1f597d6d1f597d6d
2f12a8702f12a870
bb42baa1bb42baa1
ddf75af3ddd75af3
378e8fa4378e8fa4
b608269ab608269a
f24a489df24a689d
5c571d1754571d17
a6a88663a6a88663
ab4670ecab4670ec
c879986ec879986e
712effcc712effc8
2e2450eb2e2450eb
d34cb5fad34cb5fa
06d75bb606d75bb6
9e7feacb9e7beaca
43ad015e43ac015c
144afc5e146afc5e
180863a5180863a5
c4792e8bc5793e8b
dc04059bd8040599
df1fbb38df1fbb38
ab15d128ab555128
b4847765b4847765
7271871d7271071d
495f9709495f9709
aef36f7caef16f6c
eca52e22eca52e22
b53ccde6b53ccde6
a43a8e07a43a8e07
081abb4e081abb4e
97710b9a97f10b9a
69eef6ba69eef6ba
de873510de873510
9279833d9059833d
cb618923cb618923
6f5043506f504350
f283a094f283b096
6716dd6a6716dd6e
9aba2eb49aba2eb4
068e6c0c468e6c0c
2b411ae62b411ae6
d8e80774d8e80774
6a5853876a585387
55b1907345b19073
1f948c4f1f948c4f
48ac0aae48ac0aae
d8463a3fd8463a3f
fe23347afe23345a
e5ec2f5ae5ec2f52
3770b6913770b611
c175f94ec175f94e
50d9fe3f50d9fe3f
9c4eb6449c4eb644
a61c98e7a61c98e7
4f46043d4f06043d
7d959a627d959a62
8166e4978166e497
05dc6a7605dc6a76
35d94f1135d94f11
79d0ab7179d0ab71
1eae5a171eae5217
b0df5805b0df5805
53c5444a5385444a
5ea82ef55ea82ef5
2257cb9a2257cb9a
ecf85466ecf85666
b03e718cb03e718c
51a53b3151a53b31
83e8660882e86648
b03a9f70b0389f70
f0cfefbaf0ceefba
435faf2c435faf2c
e19b2e1fe19b2e1b
9b7c58ac9b7c58ac
fa538a21fa538a01
b46f7eebb46f6eeb
48a783db48a783db
1fecebdb1fecebdb
ef5b5659ef5f5659
77bda77a773da77a
9324284393242843
b9b29d2fb9b29d2f
1069acf91069acf9
d8f17168d8f17168
3d4953003d495300
28a6b1fb28a6b179
d9599756d9599756
2e9d4f822e9d4f82
debe1785debe1787
eb305f20eb305f20
327c9860327c9860
446c9813446c9813
9ed6b6c89ed6b6c8
03b756f403b75674
c3b4ee3fc3b4ee3f
20769f8100729f81
bb343b62bb343b62
6ab4f9c66ab4f9ce
7058053470580534
38ef625438cf6254
a64a8c34a64a9c34
08773a6f08773a6f
3198882831988828
1f6752e71f6752e7
7fc31bd57fc31bd5
7489d9fd7489d9fd
16d4444914d40449
38c5b37338c5b373
927eb306927eb306
eeeb7054eeeb7054
2718a2342718a234
82cd1e0f82cd1e0f
f74b1990f74b1990
5763265c5763265c
f3b7e9b7f3b7e9b7
f4d0b686f4d0b687
a1636f50a1636b40
7395ebba7395ebba
921f14da921f14da
7e1583727e158372
9bbff964bbbff964
ab819789ab819789
a974101ca974101c
d6ba0913d6ba0913
4ab603a04ab603a0
825f92e8825f92e8
f6755ab3f6755ab3
38df996a38df996a
a05843cfa05843cf
50fb9c7950fb9c79
1b3488ce1b3488ce
e9dde4ebe9dde4eb
6b0b1bee6b0b1bee
f5a3dddbf5a3dddb
a79fda8ca79fda8c
dc26aa1ddc26aa1d
b66f43e0b66f42e0
17fa89e417fa89e4
5b1df5ba5b1df5ba
e8b6540be8b6540b
3a2943453b294145
5523831b5523831b
5e3308795e330871
94919ac094919ac0
e7b463f2e7b463f2
8699fd788699fd78
fce6259bfce625bb
2cae7fb82cae7fb8
2671b2212671b221
c72f160dc72f160d
185675381856751a
8f6435d38f6435d3
b33475f5b33475f5
96da9a8f96da9a8f
c7253d69c7253d69
8fa1ebe68fa1ebe6
8d47d4bb8d47d4bb
841b5b03841b5a03
a9f065c6a9f065c6
91e3c35891e3c358
39e257243be25724
7524c87f7524c87f
7dd704517dd70451
d620e6a3d630e4a3
33e0dae533e05ae5
a57ca0c0a57ca0c0
455ff3fd455ff3fd
265ea5a7265ea5a3
25d4145d25d4145d
b962fffdb962fffd
50183b7050183b70
d569ed6bd569ed6b
1179240311fd2403
1b428ecb1b428acb
a3d04b5ba3d04b5f
dbc1858adbc1858a
fce69e98fce69e98
a419447ca419447c
7946865879468658
0c4ca6c40c4ca6c4
c0aaf69cc0aaf69c
66f7fe1066f7fe30
d967c536d963c536
ecb8d0d9e8b8d0d9
3eb0bbf93eb0bbf9
e74fa3d3e74fa3d3
ad746f9ead746f9e
c08c11f2c01c11f2
975c092d975c092d
5cda68395cda6839
e1c5317fe1c5317f
a51e95d2ad1e95d2
f747da70f747da70
c1f75fd2c1f75fd2
8d1eb60f8d1eb60f
ff292cb3ff292cb3
0d066c660d066c66
53931b8f53931a8f
40d3784340d37843
71473bc371473bc3
b98ae68bb98ae68d
7547aade7547aade
681a5c3a681a5c3a
df55bf27df55bf27
fd68bb02fd68bb02
053ac375053ac375
af04caabaf04caab
1d7512701d751270
4a8602a94a8602a9
e158d9f6a158d9f6
b772bf54b772bf54
199fb7ed199fb7ed
17adbf3617adbf36
e6342905e6342905
0fe324630fe32463
3c8d50233c8d5023
4c333ea84c333ea8
4d2f170b4d2f170b
6f8faebb6f8faebb
f7b51ffef7b51ffe
b3654c75b3654c75
1bfda5831bfda583
6c1944c86c1944c8
50cc9f5950cc9f59
f258646ed258646e
134a6867134a6867
db60b717db60b717
948d76c0948d76c4
cfc360e0cfc3e0e0
77df9bfc77df9bfc
93d5ec6b93d5ec6b
138c0efa138c0efa
8c93f2ea8c93f0aa
eca55eaaeca55eaa
63d05e9d63d25e9d
db59b60adb59b60a
bb3606b3bb3606b3
9d3041439d305143
0faeb0ca0faeb0ca
c6c1a408c6c1a408
43e5158443e51584
5b744def5b744def
33e414dd33e434dd
aefd75fbaedd75fb
92da056392da0563
0af5f8f60af5f8f6
4afd21d74afd21d7
8464d77d0464d77d
94f909be94f909be
1ddb47a81ddb47a8
763b9211763b9211
e7b2e81de3b2e81d
9266187092661870
9a94b3db9a94b3db
655c7483655c7483
f34286eff34286ef
3f17b4ce3f17b4ce
a4a16d9aa4a16d9a
f68ae274f68ae274
c171b701c171b701
d150b07ed150b07e
c1192fe9c1182fe9
905a9e45905a9e65
0d46b1ba0d46b1ba
4fc484a54fc494a5
a9d26da7a9d26da7
57e9799257e97992
c8d646a4c8d646a4
28f3736628f37366
1244cbed1244cbed
f348bcb3f348bcb3
d1750e24d1750620
9d609b009d609b00
590c495c590c495c
05fdff4805fdff48
0ad59f730ad59f73
9b1513589b151358
e9746e78e9746e78
51b48bd151b48bd1
407ee30a407ee30a
56862e9556862e95
4461102c4461102c
59d68c9159d68c91
8393fd6c8393fd6c
d5d18326d5d18326
6ebdd8706ebdd870
7e7660647e766064
0292bae40292baf4
3e7304313e730431
9c93eae39c91eae3
e5dda013eddda013
def51ffddef51ffd
4152ca394152ca39
f664da51f664da51
ba302f74ba302f75
18e25d7218e25d72
8e16936b8e16936b
f2970f16f2970f16
c672d4ffc672d4ff
ebe7c414efe7c414
46bd401546bd4015
448e1102448e1102
41020a0e41020a0e
791215d9791215d9
1cd1186d1cd1186d
468c04c6468c04c6
2b17f0e72b17f0e7
ba4a2699ba4a2699
d9cc78b1d9cc7831
010b7f3d010b7f3d
7279880e727b880e
264cc095264cc495
fa7513aefa7513ae
a6edb246a6edb246
3d61de893d60d689
85f87b8085f87b80
b25a56cab25a56ca
95e7aa2c95e7aa2c
971a30c7971a30c7
0af766db0af766db
623a5b64623a5b64
19f5cb4d19f5cb4d
6e3ce8ca6e7c68ca
6400ffbe6400ffbe
6fe7cd576fe7cd57
5350ec9a5250ec98
1fa2cc161fa2cc16
4cd2233a4cd2233a
15baf8d015baf8d0
fc38228ffc38228f
8333c59a0333c79a
ae0790aaae0790a2
5bc1dced5bc1dced
1a77c9111a77c911
c684cb6bc684cb6b
c244d012c244d012
876c439f836c43bf
ee803aa5ee803aa5
0628a0ec0628e0ec
4b5760a94b5760a9
79dc6ed279dc6ed2
7d7522bc7d7522bc
c98facaac98facaa
4d0119934d0919d3
c8547a02c8547a02
44f57d8544f57d85
c053af55c053af55
3aacc6e63aace6f6
b15da04bb155a04b
fee9dbcafee9dbca
6249229462492294
65754f7165754f71
0066978a0066978a
61c3a77561c3a775
49e299a449e299a4
5f3aba325f3aba32
9a9eb6369a9eb636
b879ad00bc79ed00
9328fad493287ad4
093fa85c093fa85c
9383522c8283522c
8e2bd27f8e2bd27f
278d1077278d1077
4ca968934ca96893
53182f9353182f93
a9413939a9413979
1cb3fce31cb3fce3
a9166303a9566303
3aefedbf3aefedbf
917ef7c7917ef7c7
3805231738052317
188b5242188b5242
82e4d4a482e4d4a4
3036903130369031
d60869afd60869af
09d6a9d609d6a9d6
130a6f8a130a6f8a
28af532d28af432d
5a119b1e5a119b1e
b5651d6db5651d6c
c3f6b944c3f6b944
f6b7c72cf6b7c72e
554b393a554b393a
efde7018efde7008
5cbd90035cbd9203
3a691e0d3a691e0d
888d5806a88d5806
15cbc8ff15cbc8ff
f465d245f465d245
ebe5ae7febe5ae7f
f96605cff96605cf
9ce99bcb1ce99bdb
ba2d908bba2d908b
299ea67f299ea67f
c5c6393cc586393c
2ef436782ef43678
7ed5b3997ed5b399
6141bbd26141bbd2
3659b6273659b627
1a822ef61a822ef6
6cd59d502cd59d50
d79b98e2d79b98f2
4f7c7a904f7c7a90
821469d2821469d2
4529694345296943
80eff94a08eff94a
36d75add36d75add
5819b2485819b248
834a8f78834a8f78
4ddfab914ddfab91
8c6217168c621716
c6c4bf8cc6c4bf8c
c0d8ece8c0d8ece8
2a093f022a093f02
3431536b3431576b
e112de14e112de14
553c2aad513c2aad
e870fe5df878fe5d
74ad395e74ad395e
b0c2dc78b0c2dc78
af03ab01af13ab01
a03e42dfa03e42df
91b8039191b80391
079a7995079a7995
d66dccacd66dccac
94865e0594865e05
f40e7b89f40e7b89
57fa12c757fa12c7
e53a068ae53a068a
180da9da180da9fa
e2c2673fe2c2673f
08d5e90108d5e901
0e9c35d50e9c35d5
9c990c7c9c990c7c
dcd6987cdcd6987c
c9b85f32c9b85f32
66b0c2e966b0c2e9
05a6721005a67210
561d4573561d4553
7807dad87807dad8
f6f8f928f6e8f928
6042753860427538
842ad52c842ad52c
c583ea79c583ea79
af81467daf81467d
93ef2faa93e72faa
20b080a420b080a4
9da2d6c29da2d6c2
07fb8c7007fb8c70
3995db9f3995db9f
230ddffe230ddffe
63aa8bfde3aa8bfd
7375d1537375f153
e92c5cd7e92c5cd7
7357391f7357391f
fbcc7a15fbcc7a15
fc78512efc78512e
1e433e861f433e86
41153b0641153b06
4c5baa2d4c5baa2d
08303b5f08303b5f
b14cad44b14cad44
a45c1136a45c1136
74449c1174449c11
a36f1a93a36f1a93
52b673f052b673f0
5ca86b2e5ca86b2e
75b2b3a37532b3a3
9bb3fcdf9bb3fcdf
df0d0f1bdf4d0f1b
1cc22a6d1cc22a6d
099ce072099ce072
3dcf28243dcf2824
1045380910453809
f9c09523f9c09523
07f4bc3e07f4bc3e
0ef37d440ef37d44
32929bae32129aae
501c7414501c7414
a966d4dab966d4d2
20e2dedb20e2dedb
63a3281063a32810
6a71e3506a71e350
0630abfc0630abfe
b11a10f1b11a10f1
36d9fb8936d9fb89
6537300665373006
438c1a84438c1a84
e940a56be940a56b
3d2776f13d2776f1
3731e9353739e935
a6ef570aa6ef570a
e185e727e195e727
5ef74c635ef74c63
f47cc28df47cc28d
8992b0f28912b0f2
4da2643e4da2643e
dba96f68dba96f68
dab04cfedab04cfe
c7cab039c7cab039
f771ac57f771ac57
ab33c5acab33c5ac
2c36bbd8ac36bbd8
2cb9e1642cb9e164
60c77eb660c77eb6
f78e758df78e758d
36ea834c36ea834d
2bfcf86f2bfcf86f
593ee7e2593ee7e2
5dab62505dab6250
0e954b830e954b87
d41f0698d49f0698
8752ba818752ba81
56d6864956d68649
d46d5f5ed46d5f5e
4c0882274c088227
6b903bb26b902bb6
273c2300273c2300
e92d44eee92d44ee
7b640c495b640c49
ea3896c7ea3896c7
843fc1d1843fc1d1
57df5c8557df5c85
354a4fd2354a4fd2
f7475439f7475439
288cdd06288cdd06
ae3e1729ae3e1729
12578b5212578b52
fa5df95afa5df95a
7ee3a1d07ee3a1d0
06af2d6e06af2d6e
7dee6c177dee4c17
9a27cda69a27cd86
2366de5f2366de5f
b9685566b9e85566
5439517c5439517c
44ef377344ef3773
85ddf3bc85ddb3bc
aaa3ba47aaa3ba47
298f1a21298f1a21
2d392b6e2d392b6e
278309d9258309d9
066d0abe066d0abe
d64dfa82d64dfa82
8ae452b98ae452b9
14c1bd1e14d1bd1e
bc03c2d0bc83c2d0
4b83ded14b8bded1
b9e5f933b9e5f933
1d9ccf081d94cf08
496354b8496354b8
59046a5559046a55
8a3bdc338a3bdc33
36b11ee336b11ee3
142b51bc142a51bc
563e6f0b563e6f0b
f31ba4b5f31ba4b5
9a558d119a558d11
ec2913b2ec2913b2
dfc06076dfc06076
5bcdf6675bcdf667
4c8120784c812078
90931e6990931e69
e3fd33f9e3fd33f9
17c07dd017c07dd0
0351c0ba4351c0aa
5faab88d5faab88d
92cc282096cc2820
0b397ead0b397e2d
a6189c63a6109c63
1bfbe6a31bfbe6ab
0fd978440fd97844
fc61717ffc61757f
bbf782acbbf782ac
83bf418683bf4186
bbb4686dbbb4686d
639a0872639a0872
08eab75e18eab75e
b698340db698340d
5524c82e5534c82e
aa67fd06aa67fd06
fc948365fc948765
088c5a4f088c5a4f
042718a9042718a9
61d686ed61d686ed
f60d85e2f61d85e2
8f296f8f8f296f8f
35fca53735fca537
e84ac98ee80ac98e
30039bfc30039bfc
a1a6b10aa1a6b10a
1dcb11301d4f1130
e923ed43e923ed43
1405e3591405e359
4032b8364036b836
8a3692e38a3682e3
3ca6c6fc3ca6c6fc
d00ea6c0d00ea6c0
b26e0550b26e0550
9623c0079623c007
2d6b10032d6b1003
d13d291fd13d291f
35846bf535846bf5
49bfa77449bfa774
15a0a38c15a0a3cc
9392672593926725
8330b4de8330b4de
9010d5539010d153
473d90f4473c90f4
2ac606122ac60612
16790fc516790fc5
d08288f4d08288f4
5eda2a315eda2831
8c349a938c349a93
8c6c36228c6c3722
c978b0c4c978b0c4
41e9dca741e9dca7
a0018fa9e0018fa9
c8241cbccc241cbc
af96b6f0af96b6d0
6279811c6279a91c
5d75eed15d75eed1
b76600a8b76600ac
9f17083a9f17083a
59489b1a59409b1a
a3904657a3904657
860946c0860946c0
2bed49f12bed49f1
97d453f097d453f0
919ef598919ef598
e68b9839e68b9c39
dcd9e398dcd9e398
e923fc4de923fc4d
9d7657109d765710
30f8cba130f8cba1
82faa6b882faa638
e3e5c711e3e5c711
995cdec2995cced2
aca500dbaca500db
e7f68804e7f68844
0e56fb850e56fb85
a442b990a442b990
8af9b7888af9b78a
4cd3b1d34cd3b1d3
ccb11f6dccb11f6d
2179a68e2179a68e
b66b8214b66b8214
cfdb8949cfdb8949
a7c976e5a7c976e5
cd4cf38bcd4cf38f
530adb02530edb82
34d0ec1f34d0ec1f
e1d9127ce1d9127c
db0f1449db0f1449
e77ae093f77ae493
6b2cb3776b2cb377
7115bfa67115bfa6
c4b42ad0c4b42ad1
195c5e04195c5e04
4215db844215cb84
b8bca754b8bca754
a4d6e4c9a4d6e4c9
a9f0ebb5a9f0ebb5
23099ca223099c82
52c27f9952c27f99
e3907658e3907658
ac32c342ac32c342
44e8a14544e8a145
8eacef248eacef24
5b9068c25b9068ca
5283438f5283438f
0fe6d22a0fe6d22a
3aea208b3aea208b
3c8211393c821139
a9d8ede7a9d8cde7
0dafe3f60dafc3f6
0e3ee9f00e3ee9f0
7b813a117b813a11
c5646630c5646630
bca20499bca20499
96779b2996779b29
342c5bb834245bb8
5128d08a5128d48a
0b9665a30b9665a3
2a52a7823a52a782
5fd3e8bb5fd3e8bb
04cb9df204cb9df2
624561f5624563f7
eb9ac151eb9a8151
3de9d9743de9d974
a05a35e2a05a35e2
d5443073d5443073
1ff4cb4f1ff4cb4f
f535391ff535391d
2f63d13b2f63d13b
e5f71d05e5f71d05
cd96e16ecd96e16e
4fb66e2b4fb66e2b
0fe107970fe10797
ba42d569ba42d569
ab0efad7ab0efad7
6927683769276837
ac73de0eac73de0e
b4d8a202b4d8a202
e595847ae595847a
3ff5a0743ff58074
832d599a832d599a
a03999b0a03999b0
5f0521385f052138
1775de0c1775de0c
958b31bf958b31bf
1e23be911e23be91
7432424074324240
26190dc326190dc3
38462eb138462eb1
0cfd4ee60cfd4ee6
1b2c3cdf1b2c3cdf
9a27288f9a27288f
be98c024be98c024
c7e46b76c7e46b76
429a70bf429a70bf
4d3bc9b64d7bc9b6
3b7d0ebb3b7d0ebb
c4d757eec4d757ee
8c92bf870c92ff87
530bb34c530bb34c
b39db262b39db262
bba63aeebba63aee
ee8a74feee8a74fe
5740c9aa5744c9aa
a3923d4ea3923d4e
f87be3e0f87be3e0
8986357989863579
8d27ba748d27ba74
10d2692410d26934
5a6d10ba5a6d10ba
dc66290ddc46210d
f7d27fa5f7d27fa5
818dcf56918dcf56
843d61a4843d61a4
ff38480eef38480e
9cb69c689cb69c68
efe2fc71efe2fc71
9b5f58b29b5f78b2
c30145ccc30145cc
93461a1a93465a1a
3efea51c3cfea51c
04507efb04507afb
4fc1ab7b4fc1ab7b
3e3a2af63e3b2af6
2f491c442f495c44
211ba63c211ba63c
ee3a97e2ee3a97c2
bb15ea57bf17ea57
7c30b0d57c30b0d5
37353d8937353d89
aa84438fa884438f
b63a27fcb63a2ffc
330d0406334d0406
d5af31e4d5af31e4
0b92a0530b92a053
984a4592984a4592
2dd91cd82dd91cd8
eddf00fceddf00fc
d1087fe5d1087ff5
ac9e378dac9e378d
645f07fd645f07dd
dfb67aeedfb67aee
ef655560ef655560
c4e08d44c4e08d44
5032acf05032acf0
512bce69512bce69
6c4ee3926c4ee392
905e6c6f907e6c6f
92883a7292883a72
315c088e315c088e
fc278694fd278694
637eb90d637eb90d
55c473bad5847bba
b6ff28f0b6ff28f0
2d43cc4c2d43cc4c
6a0a1f076a0a1f07
49f9861149f98611
be256ea0be256ea0
ded24bb9ded24bb9
df7a3284df7a3284
249b4173209b4173
a8d2fccaa8d2fcca
cb391dd0cb391dd0
e84905b8e84905b8
df7dfe54df7dfe74
0f4bdc070f4bdc0f
54673cf954673cf9
549318c4549318c4
9e4a9d8c9e4a9d8c
4ffc75404ffc7540
26bceba026bcebe0
046cbf23046cbf23
dcb57efbdcb57eeb
37e29d7437e29d74
9fbd0ed19fbd0ed1
7a0368527a036852
c200aea9c200aea9
3cd3ff343cdbff34
ccc55853cec55853
a98dbacfa9cdbacf
0d275a170d275a17
3435817e343581fe
a020795aa020795a
f693fcfaf693fcfa
a2a79fc3a2a79fc3
add11fbdadd11fbd
8b39b0028b39b002
11ce414811ce4148
cef7218ccef7218c
d7fd034dd7fd034d
4952898449568984
cde35be2cde35be2
71f86e3671f87e36
448edd43448edd43
8571adb88571adb8
e22932b0e229b2b0
a5655bfda5655bfd
c6a4b1ddc6a4b1dd
128495d7128495d7
b6c6d229b6c4d229
7b004be57b084ae5
86ed71df86ed719f
1b7061521b706152
77f5793f77fd793f
ae5a57f0ae5a57f0
50b2bf5d50b2bf5d
eb45b01bab45b01b
bbef6dcdbbeb6dcd
a7305319a7305319
f6ab7fdaf6ab7fda
5651114f5651114f
db1eee7adb1eee7a
0b3f0c300b3f0c30
bccd1c44bccd1c44
4b7797c64b7797e6
67d8348b67d8348b
751d1009751d1009
a7cd9deba7cd9deb
c0febbe8c0febba8
310e291b310e291b
ef17cdfeef17cdfe
8bbf729c8bbf729c
e279252be079252b
fca8068efca8068e
a2ff5950a2ff5950
f8370f87fa370f87
3eddd5be3eddd5be
57be523977be5219
e95014c2e95014c2
a813fe7fa813fe7f
c239706ec239706e
d5b2663bd5b2663b
7cafc9357cafc935
71ed377071ed3f70
1d7289249d7289a4
46033ff156033ff1
4103c3644103c364
177a7f85177a7f85
15a90c2a15a90c2a
c4567efdc45676fd
9b29f51e9b29f51e
efce3533efce3533
292ccc62292ccc62
1e9b4c611e9b4c61
93f7645493f76454
88b00cc988b00ccb
63875cbc63875cbc
07eab6cb07eab6cb
b3e70864b3e70864
39916a0339916a03
da4e7b59da4e7b59
67ad3a6967ad3a69
b3c06d3bb3c06dbb
b11ec149b11ec149
c732b25de732b25d
319aff7f319aff7f
ef16f9adef16f9ad
3cb40ee13cb40ee1
ce2e253dce2e253d
8120393b8120393b
7345532973455329
5b5ecbfb5b5ecbfb
6240758d6240758d
a84287dda84287dd
a677fbbaa677fbba
304f6322304f7322
78066bfb78066bfb
490a2dda490a2dda
7628da2d7628da2d
34cc7c1334cd7c13
73b8698c73bc698c
c091a51ec091a51e
c460996cc4609b6c
ca51da50ca51da50
a4fdf7caacfdf7ca
fc975acefc975ace
3e6b943f1e6b943f
56f9140d56f9140d
63480b5063400350
c8a5d837c8a5d837
2fccf3f62fccf3f6
9113e7549113e754
f7d9bcc1f7d9bcc1
ca3017fdca3017ed
d65cef24d65ccf24
8ea3d6268ea3d626
9e4615b99e4615b9
641e9096641e9096
7f90681f7f90683f
ee5af20aee58f20a
30182a0930182a09
0bb8b9fb0bbcb9fb
1023154d1023154d
ddf494bbddf494bb
fb53cc50fb53cc51
eb4a027beb4a027b
39f8a4203bf8a420
6e0fe5236e0ff523
a0941427a0940427
92ccc91092ccc910
9aa1a9059aa1a905
783b584d783b5845
1c6e3fa61c6e3fa6
8d6296958d629695
87c810cd87c810cd
895bb78d895bb78d
8d0416718d041671
2b70e5332b70e533
72fea30172fea301
eefbabc1eeebabc1
d6d5a3b1d6d5a3b1
