07cbe1627a3b3e3dd
0be20242836436950
07de72520c1d198b1
08605a73cd37e36ef
0f21b6d5b420ee544
0f754798512288c2f
0043980acc3bae2a5
05562f3e693a4ac3c
0c3c743919a547539
0a0e9b1fc7f418e95
0e9752e572a0dda3b
0b30056cb97681527
062916a3718b8a6cf
093a6300e67e549de
08b59bd10d474e6a9
3e4e8dd93e3256bb1
05a3916654595ac41
06c05cc4e25b1846d
05a660530af755e2d
02713cc912d4032ce
0b8cd0695f3c087e2
0d4c0a4616dffd9c1
0177b0ee32a5d7383
055a095f33471f83f
05413c10176182787
0e00230d685cdd2f3
0409b2152f191e812
061a88856cdfaa76f
03307056314af8b6d
0522e1efff234e442
04199f20362d6489a
36380139b13ff4556
0718f2a00c6737ed4
08c8cf4ebc0a439a2
0deeb04905bde022b
07dec1b8b7b6a584c
041d744be752f8ef8
098228a09895ca9d5
028eb7e607fbbb691
09c84c36ce181ac72
09eb96deab632c33d
053b6646768da38eb
0a3c2e31ceb9e4ddc
0c86abcfb653af25b
0fee910b179f81131
020503a5b4883feb5
084b6823374402f29
355b7615dc9b197eb
0a6872bdcedfd2fa7
01a5d945a891663ba
08a1d645400da688b
04dd4c532c7736391
0625c31e114a656fe
083b64e505c012033
0fd020abd34b8effa
00d495f1a1daa3123
0362242efb5e1975c
00b5fb509c5ded4e4
0cccbbb2db0705f4e
055e2e47e37ae5bd9
03d6bee408f128d90
004ec61b42ac330c3
0ebd5c3dc225bc0cc
38951243127a328e0
0c1cb34e919aa35ed
01531b1773f26adb7
0c2d04f10157a017c
09886e3a1c0a0dead
071aaf3c172db67eb
09aeda6a1ef4d4209
0185005f3e3dd8c24
0a07d38e367825015
0db7560d198da267e
0d41806afcbc8d58c
07c5878a1264d7c90
0d4995c02e7305046
04ab3a57367a710db
0f579d7aa850b1870
09f21ab2345319cd6
18a4eeaf5d98463d4
059f7b5b3cf6e72d4
0cbb095dfad95ca41
0b98d99e875653a1a
00b6eeb4ce17bff16
073c8e148d2bf26aa
0f28be60e67380e66
04bf52d1f347efd53
018111aebbf8ca828
099306b51d34acc51
01cf941b01b98b851
0eb9b0869f9c03d38
0ac6f0e2fb19bb9cc
011fb8f87332988a8
072d68f4698e86841
056de3a4ddbec49da
1bc63beb0eeffac44
09bc5f8c009ef0e5e
02eac69622d922fb3
0d27138f4a117b52c
0f336788211978905
0da998ffcea66535d
04d2281d3d1f99217
06f0bedd0286f9190
03b1c62b1ad5f8b28
045587499f4f6e3a9
08e06878a8527a4d1
01818d614d8011412
050ed5dad454f0b4f
0a2f3dbeafaa3ef0a
0ea109e5ec73d4824
09014ed94920ffbf8
1e8b3288ab114ceeb
0f6fb8dc366fad5aa
00ccc462ce94a7d17
092a3aefd970ef391
05deff9ddd5889890
0396a827f15414410
080d3480c66b255b3
04ae543bc1e742c31
0c9da7ca2fe7b8bb8
039438aee1a6a89df
0327fbbe458ad368f
02e8263c4430cba95
0b8b8a39e3dbe79cf
059234a3e783f4389
04091bc2f18ac6723
0a2558e689c21a91b
152411b7804ab98e5
0eaeb42da0ce26149
077ec986c56cec06a
0f22b89ac44d9ce93
0dedf9d6f59ad0c87
0d46f58df0c69f247
055bf28190153af46
0930dd57f154e0a3f
086cddf2e550a01b6
0e4d8f14b8ca1bfd0
0e6a11a163ce9ab29
03b322265264f4982
00c587a6e6bc3aada
051dc3e86ccb91d58
0665f5b7b3d7609a0
09090b20698a248ff
14e7e387ae45ff3ef
0f65c48626c08daa5
042d1d4af0fa5213a
0c4b5170aecd5b2d3
0ba47c3b2bedc06c7
0385d67554fa370d1
0d93fdd77edcc504f
00856ab326d77ae6a
033c627984cba6b5c
0873bd1dcd262fbb3
0817f1498bd9c775c
08ca6f401f05c2610
02b76543d4eb94f03
0a823270fcdb6168b
06ac0d5edf3e5479f
0716f295a1822421b
1154d0c1be71666aa
0a7df47f9b8d96a4e
00a3557e66c346cf0
0acf537c5d59f65d2
0f6cac4386375c030
08885c16b46f91c94
0a995be40c5ed7cd4
05caf475d288a6335
011e203813e969303
0ccde0ee57804dff5
0c44d81ec3fdec5ea
0aca5bb6a47a609bc
03d20a93c892339ae
051de6d25b86a4e14
014107aef956976e3
0ac0864a28883e331
12b0e7918ca7335b2
09076511ac2c65ee2
0991ee72500a65bbd
0ee8e0307796875d8
0d9b2b6cbbcf5a6c4
05038050a752fb75b
0e48feaa65b866eb3
02c5870d07f3251d6
0a57c4b93e8cdf738
00ea5edfde1399699
0bc0deb3d2396bf7b
008f7a0536f5eb777
089f57e174e5c89ac
0ac6ca264140d8271
09fa7bfab4c876c58
0845b3ec9e9bbec17
14e8be0cfc7b41bc6
099c551c593266317
063273ae918424069
051b21c13df6efe8c
0af1a5c2d753fcea1
0d1d7ccd9ca1767f6
0e839d69f525039f0
03956e86dcaed86d7
080cb51d6b5087c01
0e26810c641928486
0ed74d231c6596026
0d9ea0c919081ddad
0e97344c40c00ae30
03929c301fce6359d
081ad13ee768f32ef
0c0e26fc5137809af
10ea700e75ab9effa
0e80aec8f42997b19
059ef1c910fa67a09
07c1158e749569a20
0af152c7649d03aa6
064e91b16b7bd5baf
0c7db6a0b75cc99fc
007e2e957278aefcf
0e42f4ff193f3e580
018998d5436ad9f27
0bb5c5cb2ba6a0e8b
0194262707810b966
001ca4b55f35a312c
05022b9e120638e80
0646953d7d1be44b8
0d126e9b1b21cf806
1c933942142bdef5b
041847a2eb0abd22e
047baab2282eb1c4f
04902a5f3e4462b2c
0860a8f519ddb30fe
07608d5dc42cfc827
06948e385e0b15e3c
0e56765711595ab68
0a8e9635f0a5ceb81
009346685714f906f
0fbf7832fa1e12877
0d8518e597f90b958
04242bfe8fa8379d8
08b83d86e0ddfb418
04cbf407cc27b4087
020fef246bc26b69e
193648605bc319e3a
00814426bf8d6ac1e
0fe0c87d885ed9c3b
0114d1bdec38fccc7
067bc0870b8ff9f27
05b9e2a898a14be7e
0d1e140a817e1f6b3
04eedc4700c476f25
019ed2ce1e6686ef0
0549ee9f11787f77e
06e95b1c14e181bac
06f6d8f1dcb9e8c9b
06c19393363d8f2f3
05477dfc7387ff0b9
038cb441911b1d1ae
0c211e7b1fd423202
1efe6b0c0d3c80b3d
04947945dea5a9bc8
0bafd01b0470ef2ba
0ce42c7557b2c0ffa
09245b4f1d78436fd
02b0e20e35942ca8a
04ba381ea20485d18
0ec3ba7287e131903
0a410f47a54bdaccb
0b8be1e9caf5e3003
0fee619e3c5abeab2
01180844c25d9ddd2
0d647f655fda80c69
0d502b12da37a354c
0baf5913237cb39e7
0357b691bcc10ff74
1c8ee3e36b351a8a2
09540e587b45fc5c8
0955d0cc2bd8bd51a
0175d4bfb9306faa4
0f677eb235c5d3cf6
09fefd65bcc8f604e
04aa42523ebb764ff
07acf220ec74f55ab
0a1892f6ea72d665a
065c5c44c6f76c8d7
01dbd16d25446dec9
0a258ab8cd157c5af
0ddd616a8dcde5062
07e91186733defd48
0361c931f628ea43d
034c710ae8b08daf1
199a5af1f3830366c
06d5142376f8e5608
07fff18899607cc36
0cbdc9cbe8c8b4327
0eb7e82b365a24b67
0aa16426101fb704e
06cd67677b55e6c40
0c4b32f4b2ab23d24
0224bd4ecfed44faf
0912eb4d10a122a78
080119cb9b772617c
084f8b6c3e668ba2e
03f8415e2f6b54e75
01e69f4ec3a9dabe2
07f8ddc6478273140
0d91661cae832ed49
101c8a432f29d1928
0a8be63aebd53a980
0abf88627697b1dba
0fbf9fb0171ab7cb5
05f1b5e773fca425c
040f71fd3f122b464
060b46596b376abf8
0b13498653a7d712f
02633cfe03d75abe2
0b2d11150b25af545
0a44ee05841b14048
03f31269a7042f11f
0abac0a983d41e0fb
017d33073e0fb8d00
08aa094692201bd93
09a3aa03961e1cfe0
1222521b2e2ff0d79
0fb99e070b5c26383
0054e43a8d1475dcd
0772799cd552b1beb
0e689ec436160fb5d
068352778038b6d68
06f5de956a4165fd0
0b43c5b44f448f163
01f35dd529c23635f
0b6a8ea264658fbfd
009ffe965c61868cc
0a0b941e86f4efaf9
01c4fa4e18d110b15
02915750a05e1ccf9
0bce70a6c799951e5
0d6eeeff207f487f4
10302c1ac57a2aeb4
0df9e6bc43e3760c2
0047f82381ccf450c
0231fe17fa12784f0
0badd7a9e6df2d16e
00e3f5862500da7f6
08d096068a661452b
0cb5289c4504eb1bc
0cfebe6ce583929f1
005378b007191cc35
091e73af37c16c124
01d660badf385e064
05298c03f8d44faae
07f14a9c57d46e175
08b4b77bfe25aab35
041c396c3f3f2b8de
1f0504a67c046f92e
0ef4f482df6934eda
097110cea13e0d442
08610372525c5f076
002282a5487c47871
0776d35a5ba383d0f
0dd0027ac63597eb8
0b9d410dedf5057e0
0622967c8a9900795
08535a389c04e011f
0eee5393fbf87b976
0915fe11b1c549ec4
054b9e2ada44063ef
0467a345fed0ac8c7
09689b90b2c030e4c
02bd1e5e22d995a30
169f8454adf58f0a2
0e7aa4a51354605de
0622e010bff623aa6
0b54e38ed54717697
0ceda98f5dbce99ae
0dd3be78396723329
0896af52501be7d85
0b2e9b2b46ff12010
080966dcbc6af2573
00d8f6f0137c24e82
027b1de6683408b3d
0cc918e6c461a4395
0fa5385d52971117e
0e7addf5bedd78428
0960b9094bbb78bb7
0ca4403ed473c110d
122965073e7c0e06b
0e09e739e5b30dd33
05e661a31c5e7b1cc
0c67bbeb213812da3
0ccbf7b81829c1ca3
07d979fedb16d6013
04d0e1cafde5155d2
08c9e835961882ef5
0e453efd8fab3e33e
0e266bf8e290903d1
0b574e457c5c15c42
062ad931a435dd38f
035cbfce9df070c26
04dd62d92e9c39f58
0027b258679630cee
04af25827a8f20ba7
1ec72ad10a989cbe3
038d21bd10b15995a
0867ee0e0fb94745c
0c6f3457865707145
0f9d386d5689c8382
083dd51eec1fd1e44
0960bd070bf9db0e7
04d545b1c492ecc15
0b720636bb31784d0
0ce0eb8a6fa885084
0e01cdb27f0e7cc5a
026461126b0fabb61
0bd8b7d2e18f9488c
001794f7f3af2cc3f
04afd163d1a15d945
0a6ec359c3be5861c
18a60786cc19fc16d
070c7bc5c7f30d44c
0801e2fc5dbe2e81c
09115ed32fd9a7cc6
00140f15ec7bccdd7
08369fbfdf31ba531
00bde6961f01450eb
0c71049f8122f1820
0e9d872d80f391b2f
0d8e0224f63118dd3
0a0355d9a192f3c8c
06516adfb9ea13905
0d74537585dc4fb82
07f80c4d96c920962
00f2f1e5786e176c2
0905209429dd80d64
1894e569e9b20b124
0207652789f72b4aa
06b73fe5da8d3a30b
02604028d092bea17
00b3b42ab6bcb97c5
08e13c5931f0f0fd9
0eeba9ae64b8cbae1
01a49ee2da4af07ab
02f81faa050aeb72d
03a659995017278b1
053569ec3f79870fb
00857ff52e064e056
0b4c7b9eda74256c0
09f7f1bd08c992276
00ec46d4cb8c3c4a7
0c70a448c213aba42
122d652c01996550b
0718cc0f18c7bfd86
03e2bea81c821902c
0a829aab92813f34c
017b9ca7388f5f4af
007c2f204c46e9347
04edd4ae4cca24ccc
09e0152401f5e15f4
0439f9beacc089bfd
02118b3d124c0103e
0b952ad351de8f399
0230bddfa16cf6056
0ea4db8134d15b659
0c5f3f2dc63fe2799
0450bb65ac5f28e93
0cef0f605cbc1b736
1280c6ff4689b290f
0ddd75af3bb42baa1
0b608269a378e8fa4
054571d17f24a689d
0ab4670eca6a88663
0712effc8c879986e
0d34cb5fa2e2450eb
09e7beaca06d75bb6
0146afc5e43ac015c
0c5793e8b180863a5
0df1fbb38d8040599
0b4847765ab555128
0495f97097271071d
0eca52e22aef16f6c
0a43a8e07b53ccde6
097f10b9a081abb4e
1de87351069eef6ba
09aba2eb46716dd6f
02b411ae6468e6c0c
06a585387d8e80774
01f948c4f45b19073
0d8463a3f48ac0aae
0e5ec2f52fe23345a
0c175f94e3770b611
09c4eb64450d9fe3f
04f06043da61c98e7
08166e4977d959a62
035d94f1105dc6a76
01eae521779d0ab71
05385444ab0df5805
02257cb9a5ea82ef5
0b03e718cecf85666
182e8664851a53b31
0fa538a019b7c58ac
048a783dbb46f6eeb
0ef5f56591fecebdb
093242843773da77a
01069acf9b9b29d2f
03d495300d8f17168
0d959975628a6b179
0debe17872e9d4f82
0327c9860eb305f20
09ed6b6c8446c9813
0c3b4ee3f03b75674
0bb343b6200729f81
0705805346ab4f9ce
0a64a9c3438cf6254
03198882808773a6f
17fc31bd51f6752e7
02718a234eeeb7054
0f74b199082cd1e0f
0f3b7e9b75763265c
0a1636b40f4d0b687
0921f14da7395ebba
0bbbff9647e158372
0a974101cab819789
04ab603a0d6ba0913
0f6755ab3825f92e8
0a05843cf38df996a
01b3488ce50fb9c79
06b0b1beee9dde4eb
0a79fda8cf5a3dddb
0b66f42e0dc26aa1d
05b1df5ba17fa89e4
13b294145e8b6540b
0fce625bb8699fd78
02671b2212cae7fb8
01856751ac72f160d
0b33475f58f6435d3
0c7253d6996da9a8f
08d47d4bb8fa1ebe6
0a9f065c6841b5a03
03be2572491e3c358
07dd704517524c87f
033e05ae5d630e4a3
0455ff3fda57ca0c0
025d4145d265ea5a3
050183b70b962fffd
011fd2403d569ed6b
0a3d04b5f1b428acb
1fce69e98dbc1858a
0d963c53666f7fe30
03eb0bbf9e8b8d0d9
0ad746f9ee74fa3d3
0975c092dc01c11f2
0e1c5317f5cda6839
0f747da70ad1e95d2
08d1eb60fc1f75fd2
00d066c66ff292cb3
040d3784353931a8f
0b98ae68d71473bc3
0681a5c3a7547aade
0fd68bb02df55bf27
0af04caab053ac375
04a8602a91d751270
0b772bf54a158d9f6
117adbf36199fb7ed
06f8faebb4d2f170a
0b3654c75f7b51ffe
06c1944c81bfda583
0d258646e50cc9f59
0db60b717134a6867
0cfc3e0e0948d76c4
093d5ec6b77df9bfc
08c93f0aa138c0efa
063d25e9deca55eaa
0bb3606b3db59b60a
00faeb0ca9d305143
043e51584c6c1a408
033e434dd5b744def
092da0563aedd75fb
04afd21d70af5f8f6
194f909be0464d77d
0655c74839a94b3da
03f17b4cef34286ef
0f68ae274a4a16d9a
0d150b07ec171b701
0905a9e65c1182fe9
04fc494a50d46b1ba
057e97992a9d26da7
028f37366c8d646a4
0f348bcb31244cbed
09d609b00d1750620
005fdff48590c495c
09b1513580ad59f73
051b48bd1e9746e78
056862e95407ee30a
059d68c914461102c
1d5d183268393fd6c
0eddda0139c91eae2
04152ca39def51ffd
0ba302f75f664da51
08e16936b18e25d72
0c672d4fff2970f16
046bd4015efe7c414
041020a0e448e1102
01cd1186d791215d9
02b17f0e7468c04c6
0d9cc7831ba4a2699
0727b880e010b7f3d
0fa7513ae264cc495
03d60d689a6edb246
0b25a56ca85f87b80
0971a30c795e7aa2c
1623a5b640af766db
01fa2cc165250ec99
015baf8d04cd2233a
00333c79afc38228f
05bc1dcedae0790a2
0c684cb6b1a77c911
0836c43bfc244d012
00628e0ecee803aa5
079dc6ed24b5760a9
0c98facaa7d7522bc
0c8547a024d0919d3
0c053af5544f57d85
0b155a04b3aace6f6
062492294fee9dbca
00066978a65754f71
049e299a461c3a775
19a9eb6365f3aba32
0278d10778e2bd27f
053182f934ca96893
01cb3fce3a9413979
03aefedbfa9566303
038052317917ef7c7
082e4d4a4188b5242
0d60869af30369031
0130a6f8a09d6a9d6
05a119b1e28af432d
0c3f6b944b5651d6c
0554b393af6b7c72e
05cbd9203efde7008
0a88d58063a691e0d
0f465d24515cbc8ff
0f96605cfebe5ae7f
1ba2d908b1ce99bdb
03659b6276141bbd3
02cd59d501a822ef6
04f7c7a90d79b98f2
045296943821469d2
036d75add08eff94a
0834a8f785819b248
08c6217164ddfab91
0c0d8ece8c6c4bf8c
03431576b2a093f02
0513c2aade112de14
074ad395ef878fe5d
0af13ab01b0c2dc78
091b80391a03e42df
0d66dccac079a7995
0f40e7b8994865e05
1e53a068a57fa12c7
0dcd6987c9c990c7c
066b0c2e9c9b85f32
0561d455305a67210
0f6e8f9287807dad8
0842ad52c60427538
0af81467dc583ea79
020b080a493e72faa
007fb8c709da2d6c2
0230ddffe3995db9f
07375f153e3aa8bfd
07357391fe92c5cd7
0fc78512efbcc7a15
041153b061f433e86
008303b5f4c5baa2d
0a45c1136b14cad44
1a36f1a9374449c11
01cc22a6ddf4d0f1b
03dcf2824099ce072
0f9c0952310453809
00ef37d4407f4bc3e
0501c741432129aae
020e2dedbb966d4d2
06a71e35063a32810
0b11a10f10630abfe
06537300636d9fb89
0e940a56b438c1a84
03739e9353d2776f1
0e195e727a6ef570a
0f47cc28d5ef74c63
04da2643e8912b0f2
0dab04cfedba96f68
1f771ac57c7cab039
036ea834df78e758d
0593ee7e22bfcf86f
00e954b875dab6250
08752ba81d49f0698
0d46d5f5e56d68649
06b902bb64c088227
0e92d44ee273c2300
0ea3896c75b640c49
057df5c85843fc1d1
0f7475439354a4fd2
0ae3e1729288cdd06
0fa5df95a12578b52
006af2d6e7ee3a1d0
09a27cd867dee4c17
0b9e855662366de5f
144ef37735439517c
0066d0abe258309d9
08ae452b9d64dfa82
0bc83c2d014d1bd1e
0b9e5f9334b8bded1
0496354b81d94cf08
08a3bdc3359046a55
0142a51bc36b11ee3
0f31ba4b5563e6f0b
0ec2913b29a558d11
05bcdf667dfc06076
090931e694c812078
017c07dd0e3fd33f9
05faab88d4351c0aa
00b397e2d96cc2820
01bfbe6aba6109c63
1fc61757f0fd97844
0b698340d18eab75e
0aa67fd065534c82e
0088c5a4ffc948765
061d686ed042718a9
08f296f8ff61d85e2
0e80ac98e35fca537
0a1a6b10a30039bfc
0e923ed431d4f1130
04036b8361405e359
03ca6c6fc8a3682e3
0b26e0550d00ea6c0
02d6b10039623c007
035846bf5d13d291f
015a0a3cc49bfa774
08330b4de93926725
1473c90f49010d153
08c6c37228c349a93
041e9dca7c978b0c4
0cc241cbce0018fa9
06279a91caf96b6d0
0b76600ac5d75eed1
059409b1a9f17083a
0860946c0a3904657
097d453f02bed49f1
0e68b9c39919ef598
0e923fc4ddcd9e398
030f8cba19d765710
0e3e5c71182faa638
0aca500db995cced2
00e56fb85e7f68844
08af9b78aa442b990
1ccb11f6d4cd3b1d3
0530edb82cd4cf38e
0e1d9127c34d0ec1f
0f77ae493db0f1449
07115bfa66b2cb377
0195c5e04c4b42ad1
0b8bca7544215cb84
0a9f0ebb5a4d6e4c9
052c27f9923099c82
0ac32c342e3907658
08eacef2444e8a145
05283438f5b9068ca
03aea208b0fe6d22a
0a9d8cde73c821139
00e3ee9f00dafc3f6
0c56466307b813a11
196779b29bca20499
004cb9df25fd3e8bb
0eb9a8151624563f7
0a05a35e23de9d974
01ff4cb4fd5443073
02f63d13bf535391d
0cd96e16ee5f71d05
00fe107974fb66e2b
0ab0efad7ba42d569
0ac73de0e69276837
0e595847ab4d8a202
0832d599a3ff58074
05f052138a03999b0
0958b31bf1775de0c
0743242401e23be91
038462eb126190dc3
11b2c3cdf0cfd4ee6
03b7d0ebb4d7bc9b6
00c92ff87c4d757ee
0b39db262530bb34c
0ee8a74febba63aee
0a3923d4e5744c9aa
089863579f87be3e0
010d269348d27ba74
0dc46210d5a6d10ba
0918dcf56f7d27fa5
0ef38480e843d61a4
0efe2fc719cb69c68
0c30145cc9b5f78b2
03cfea51c93465a1a
04fc1ab7b04507afb
02f495c443e3b2af6
1ee3a97c2211ba63c
0334d0406b63a2ffd
00b92a053d5af31e4
02dd91cd8984a4592
0d1087ff5eddf00fc
0645f07ddac9e378d
0ef655560dfb67aee
05032acf0c4e08d44
06c4ee392512bce69
092883a72907e6c6f
0fd278694315c088e
0d5847bba637eb90d
02d43cc4cb6ff28f0
049f986116a0a1f07
0ded24bb9be256ea0
0209b4173df7a3284
1cb391dd0a8d2fcca
09e4a9d8c549318c4
026bcebe04ffc7540
0dcb57eeb046cbf23
09fbd0ed137e29d74
0c200aea97a036852
0cec558533cdbff34
00d275a17a9cdbacf
0a020795a343581fe
0a2a79fc3f693fcfa
08b39b002add11fbd
0cef7218c11ce4148
049568984d7fd034d
071f87e36cde35be2
08571adb8448edd43
0a5655bfde229b2b0
1128495d7c6a4b1dd
0ae5a57f077fd793e
0ab45b01b50b2bf5d
0a7305319bbeb6dcd
05651114ff6ab7fda
00b3f0c30db1eee7a
04b7797e6bccd1c44
0751d100967d8348b
0c0febba8a7cd9deb
0ef17cdfe310e291b
0e079252b8bbf729c
0a2ff5950fca8068e
03eddd5befa370f87
0e95014c277be5219
0c239706ea813fe7f
07cafc935d5b2663b
19d7289a471ed3f70
09b29f51ec45676fd
0292ccc62efce3533
093f764541e9b4c61
063875cbc88b00ccb
0b3e7086407eab6cb
0da4e7b5939916a03
0b3c06dbb67ad3a69
0e732b25db11ec149
0ef16f9ad319aff7f
0ce2e253d3cb40ee1
0734553298120393b
06240758d5b5ecbfb
0a677fbbaa84287dd
078066bfb304f7322
07628da2d490a2dda
173bc698c34cd7c13
01e6b943ffc975ace
06340035056f9140d
02fccf3f6c8a5d837
0f7d9bcc19113e754
0d65ccf24ca3017ed
09e4615b98ea3d626
07f90683f641e9096
030182a09ee58f20a
01023154d0bbcb9fb
0fb53cc51ddf494bb
03bf8a420eb4a027b
0a09404276e0ff523
09aa1a90592ccc910
01c6e3fa6783b5845
087c810cd8d629695
