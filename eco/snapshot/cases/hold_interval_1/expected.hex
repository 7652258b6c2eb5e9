0a41a86eea2572db0
0a5267adf40764cb5
03a479f4746b750df
073adbd0a69f83123
05585ec0b4a015ab7
074f744478567b750
0147817214f6ee745
0f3020ce16a0db08a
054107651b60da00f
0152b9af63e86cc9a
0f5cfd386f7551c88
0fc594b7d952c51f7
0f97e9f4d8bd72022
02a9820df3c42e9f7
0640ae08a52de3703
34ea04f3874b8a127
0093fbe9a1309dd09
0b6848cb509a32267
0593f61fb1db016fd
06c0c789f50894eb1
09c20bf422ec281cb
01c40c642be53fc23
03bc2be1fe3b9687d
0e2bbb05f6e2acd15
0b55e5c2788511c60
02c3f61e48be59499
091ec7c0eba436b57
022db3b15ec46819b
082196c09d798f16e
00e633ee681e9c59c
0859204a26ca660d4
391a8467d726f441a
0d4fa98150af8f4a9
02dcb5cd311828a3a
024b88955d9fca3a2
0defdef3d96f79807
00ce0416fefc31fb9
00ba2d0cfefc72b00
0f5757031c7826718
032a5a9fa59f6c5b5
011c601d5d309ada5
0998a723c6552cb82
09ff6c79ba327ba4a
088227d4e6497d84a
060aae27dec3032e3
0aaadb5940798fb98
0eb85934c5f93a5b7
318d34f1b938b39d4
04ef9458e77591a33
0c780e0f273b4246b
0b57d6fa6e59a820b
08042b0e0e4d82e12
08a4ca751a10c459a
0c96284c0881332b0
0ca6992243145793d
0631cda214706e84d
0fbeb7d3a1ab09713
0f884b0d54bf87cbe
0dad2ee94c3ce24dd
07150774c71490871
00ab5add024098d90
0ed8db7b027b6357b
064eba8ca21914508
341b6d9233541d70c
0de7cfec02daa2812
0201b19924089fbc5
0660bf060578b7cf9
0b39da15243c153ca
011d56bcdb78ad1ea
0b1ae3a02cf116177
0c3ab2a489888b101
0b18a162ae661292b
05e774a12e8eede2d
05c9bcf2943e65e5f
09c12a32ec3b0a28f
045d5e5419126275e
0acaabe004e05174d
05b1c4cdf67c03ef1
0fec1647249454ab3
3d4b07f801ed7293e
06a41e506e851d9cb
0ac6837557c521a19
0a988d42440adae6e
0eaf8c84310c3fe22
04b4e81988af18cc0
02d9c7e99e77e1b92
0e7e651dfd283e583
0bdb9bd3550232214
0b25cdb5583744da9
0085b268145d7a294
0a18ab876736e7d35
024798a7c80799341
0028a6789d7b5c243
02347a2ee3c2d221c
0eab56d1c8dd32268
17a9df79fde0b9c29
084e21ce8ec7ddd81
03f1b4dbf254e06ea
072eb295c6e76c121
0636e088a46a58efb
0fd1be1c87b995568
037936de113bac2b6
0f9438e49d48d036e
09101098e51d1121a
0f596acc76ea349c8
06909542b3ffa6c94
0888c6ccb6993c0e9
083982aba610f3439
030f5c67d515f4500
0b448f85749e67f74
04b00a7aa04f479e1
174e46700cf22b1eb
0d406f4fa6d8601d0
08434525012ec1650
03de5c6786d58b4be
01620dc2fc255572a
078682b21d4b87ef8
02be9a062a1e649a9
0317864361b87c2ad
01358afb401bbc56a
0f61aa41c0ac72b5c
04567c96070676d74
05f8dadd37ed036c7
0c6fa28f27b2a5e23
0cd8628f807b06bf2
03d1c940e8ef47243
0843477d8ba98eade
1eb822cdd2da59825
073a5bee9fb74fb23
0b5cffd7818bdac9e
0230fad3bc734c26a
0118e6c860eecbea1
03de792f6a031f6ad
0eaf233840e715460
0ea4a2b699b6ad616
042eada50b01c049d
089e9ab069a3c1596
0e1bdb13436fc1eec
06c0fda9dbcaadb5c
01585fe0b6533a171
0724b6f0a1bab6905
085b3940184e662a5
083d070613aa26efd
1f7c8cba4872b43ee
0aeaaa46f53137a42
072601aa07b51bed6
0f4ffaf9b7f1078ef
09ec656d62c12f03a
07ade7afd9ca2fce3
0343697496460dc1b
00e16e34da36b7817
060fc970dc93df849
0a2e91b1bc06a16bf
0a88e801d288c197d
0dd44f397cb4f50c0
0a5af665d253a19f6
0c8fb7d0553cd6d4f
017cbe0032893c590
0fa9e8e978e2a8b2f
1e6d32c1e45fb174a
0b9dc95b80d6eb46f
06c72f0ba3d408d67
0ad69a5858f0bb9db
08d2911e5adebd9b0
00cf5c344349dd40a
0039f3ec723ac7d8a
09ca374d8fef61cff
09f2ec38bd086d55f
0ddfaca88033ec354
0a5d01e65615e7597
0ca1c791f72e30475
0b1070f9521a1d675
0e293d0a87d370016
026f0c0839af51968
0e1f9923bf99c6b6f
139ee25200af1be64
030888b5454d31574
09b77633ff8828de2
0bd4d6ef0b09b5d2b
0beaf9244c6a8e2e4
0110bd3896353fc9d
03329928929c5c73a
0865ee155a8fbddd3
090246939f8b9dbf5
0b80d253e502284a8
075fc4ede001d5173
06e72c1541abd61e3
0140a7b88f78497f3
051ce8d1eaa33b605
03d5109624183ae26
080037855c96b509b
1b3a25103f9ae08b1
0c496e4bf145959d8
0de78b58d55043add
0ab84c45e3648373c
0b2b9d38b61371290
08090b173eeb2c9e2
06a1eb173639667b3
05b0b3c6dd8a1bfb0
0d9d378d3eaaa5f37
0a68d4beea4c6b4b0
035d627a041b91a01
01f5330ac54d6eab4
0081b69cc7071879d
05bd27ff1dc7cf96d
00c0cb1b7da0a99b1
0142ec858b77c7136
16654cab9deda72f4
00a7e10fb09e8ff22
0ededdf2d8fbdbbc0
005a720b0077465a3
0cca73c7c8ec2449c
00653ac62ab9fabc8
0b83f634e7211e9e9
0dbb436d12ce79bfe
0e451ebf6592c34c3
06728d5aca231bbe6
05a6f8dc525b082ab
02e8d567b0f299b89
0c92533d69a808d24
078c7dfd1202ec841
0f47737e590cd44ac
00abd89fb10916043
1a82ff98ffa159ec0
03d6acf120827753d
06c9175347dc8d578
0896bd923100dcd23
0d5d3c300eb957d35
0da97b8b4573a6e1e
0706128b58dc68cfe
0cf4278622f1fbbf3
0a0204636508906e9
0924feb9a5230760c
05d8e257ad8239fba
0c93e5f3e58505320
00829f23168067dca
0cad1c58eceebd106
028cb1ec9400c4e52
0b93ecdf30dbeadf8
199eab0b85463a7ef
0ea391b99aaf6ffbe
034a5ec09aa2ddc93
038bfc7c7f8288f5f
0f521dcd195276dd4
06f61653d16535b9a
0c081bbf7b8beadb6
084eb3e4fdd2efe97
028909eb8018c5d62
0c5ce0c2da28d080f
0d250a3eb070494bb
05fd70da774b4812a
0c5e70005fb16ee32
0e9a2c1af79a452d4
066bb713c330d4e53
037ab2929ad256271
1cd989eb19aee0fce
06d79dd220f723454
0045089407a5a33c2
067510a3e152988cf
0fb265d4a7d0d7cd3
0c7a7f0e915abd677
04314b038dee09153
0a32c19b35572fa5f
0f4cee0cb31b21a70
090a2e69577ce8139
065ef2961afc345c2
0046c0aba22907525
0507a9a896d942e54
0ebb08d199a5e76c5
0530b1a360ea00267
08c2605c15faaba77
1826dff407e690890
0904a89be488683df
0a70c12d483d6f17d
094f292785634807a
0c5e02c1a96352c89
04bc08b306f643001
0c2b6059df45fd344
0c7d023c70dac5f35
0cac6a18bdebe48d0
0adaaec97cb35c543
0fa746d3fcde09959
03bbd607cec5dfecc
06651f2400f3d9485
0331ed3bed252bf8c
0c8b9b2ee8cb713b9
094b3701dd4cb222b
172eab447f14cddd9
01b486a5424cfef44
09e40c19af5137e5c
0ad7692bcd6d9894e
02017be85a423aff0
016d2252508c3e140
08931d7ffeaad0cb0
05abfde11dc8e20c3
009472c8416ddd4e9
09782ab20d1e6db60
091e40dd24fa648e5
0d77fa7c54269fc42
0d2efdf0f1d5c9991
061149e4f9636c950
00966139413e01d50
0a1f19656bd6e2e5f
15fdeba0920ed1f01
0522f8b368c093c27
018ac1dd6c268be78
045a3329b25589bad
05f8e9f4dd8bed6c2
0071ad791ce35d83f
0eec9ec07854d21f5
0b86337d0104576f0
02be0be9ef3b40692
0585937d2bd37fb6e
0e156f6fa6f086763
0a4f1ac56a75a206f
0e189213000a819f1
0b7b419dd4b72cd3e
01c2ad1dc3eb1297f
051d607962ff253b6
1508ac47f20608e68
02e07dca87dffc690
01ba1b874be6d056b
02c7b7a53e6ffc7d4
037ea14a888e5e61c
084e6b83902206f43
014fcf4f4b1641a99
05a53c5ea1c5c7cf3
08b80a0e2775a3af2
052978010bc96dddd
08e5e7814f84dd6b6
02926a4cef08117bb
06571bcd7737bfa73
08f8853d5a57982ae
080ee70c058b9b736
05d3a097664358221
171ab97352d434af3
001e173c6b1c3d130
0fcd828e7994b843c
048368dd3747d2ee0
09d4621a27ea5071f
0b9785623ccb1e503
0aa6c3d48b92aff16
072a801f1d845a501
0ba77f60394a220eb
0815252ccd826016c
004d4a7f800ac36a8
0955fa4f8d8c49321
05bca667a326bf345
076b5fec2f409e3a3
02d5599a60919ea51
0f6ab75d9fd4f9d0d
15e6fdf33bb8bcfd6
0c2b8a56ffd0dcb2f
0b655bba04eeae5a6
0a46b132325f870c0
04ebf7a2e2b765f36
0cb4ff88873114faf
002e3a1c6692e366f
09174489df1947e9a
05b64741ff730fb11
09875a5dd371ab9cd
0bbb3a30d6b442908
00772a83b5b49ddd6
0a79dcbc5419bd7a9
024ad7dfaf531bbc3
0fa48add8e14e05c2
0151aa240b9367f9f
1efb931d1a13a67de
0a73f4a3dcaa78ef7
0d529e4e683860adf
039c037afc1c51f9c
01f0055f3118c8d63
018ff49e09e69d448
01dc55ca359b406be
017c1e48d30ba1558
02fb20c08a727a707
08d391415d6c7254a
03020e2906879fec7
05350bca5c8656615
07876725b6e76f0da
0943391c9a9f346a7
09ed7884af533b3d3
06c831b9e5831cdf3
13f8d798fe955bf1d
0017a3ba5b1e89905
0e8ee9e3b21aa138c
07294cfbba88fbf7e
082ac2a11f05dcf0b
0b1432f7a648f8b80
0a4a9677007a2aa7c
052da3c378cfa5e7c
0032866e1c2ce5cd1
0a1d9549430c1ba1d
0ed9597889d874f38
03ed3046da1a810e2
000c75eca95141a48
0d9cc1086bdadd1f8
054d34834c57a3cbe
0f9e94fb89cc692a8
187c24fbd4e8684b2
02aa4cf5503a8ccbf
0d6d6735dfb933027
0b4f902ba9fbbd932
0a8fb4272ed3c66de
0efc941de35b9ba89
04c04d927eccae1ba
08966460c2e99d5c7
0c662a5c67d4d279d
062a4f4ca95229021
046bdbd58b309370a
0609571103388c80b
02b34d60f395e1e8a
02ee69ae95bed99ce
09c56286998b690fa
0672553ee3b33e1c2
174d5f824f5f70aa6
0ce4388f3b6863239
07ecd0102ceb65152
0281c3a5e971d6821
093bdf9c84319f673
06135a3b6a0544b3c
01bc73d624ce9fd8d
00681995b87d7ca57
0fc730f257ccf5f11
07140b71b47bb7122
0052ad3d0ed73e473
0d958d4cdd862c9e8
0bab5c57b5466ba07
06b2e8d73cea0968b
0c74309ad352c6e5c
068198c0adb3ef658
18d21b9eef9639061
0b5a47d00ec50a9c1
07a5c7921c01be946
022e3bd65b20353ae
00bc2f54c0884a001
017065576daa524e2
08a8e65a264cc29c5
007df9090f7fbe42c
0d232b071e5aa13ac
00abaad4481827298
0524669edc097020d
0007e33a142e11f7d
0ee3faf608ae0f4ab
0d1577fc56e60b075
0592a86c7cea487a2
0c3d6b1bf5974465c
10c9f654de3673e69
0fc8e5989998b28d5
015f91f3b4d4cb465
0146bb56ac0d1ff46
05279f9ceb06dffaa
027c2231a07557c63
07b214cd83b302e91
0ae3d8863dead38bb
08bcd3d7c39f69f60
0c454735bf49609b0
05bea59b774d6f6b1
0213caa8bff79d9d0
0b7e4ff56bbf014cd
053f105dbe72f6bf5
02eda4395f51e6c66
003869abc73d7e69d
1826c5bb6aabc0499
0f31120c09563731f
0df508a16e754d0f2
0305610e7aec4d67b
008f76dfcfaccb942
0f791723a2c8c0f55
033ab610a78f5ec09
0844ec2db2d0af253
04b22c9147dc84cf7
03e8487622ec41d00
0b58559bbefc8ac83
0df01d4bac0a90425
0962d4c6faa57590c
057716095c816b848
0eec079696c534e64
0470bdf8c128d94e2
19e95ee9f570e460e
0101dd79db854d875
0922a343429a82194
09e3492734d72bcf7
018828b148e0991fb
0ff29034f90dd1d59
048c258a7f4ba8a7b
0b3750e89ee650ffe
06f5b251c2fd85b70
03666f7d1812d9c73
01022beb741cb2ad9
0fd78617333a15278
04b102055a7da5e84
0f1512a0eb8fb960c
072327ba937420f75
0bb6c4dcf6c25bb21
180570e178f2b7711
02a2cd329479d7a25
0bfb07187171cf2cc
0fa4a6e4930931dea
025e8cdb5b7d05100
0bde805c4cc4f69dc
0f175a188870e9ffc
0ace81e3b7cd389a1
038a71200fb29bc51
0a9f93b011c1bdc1c
07646b7829b2e0e3d
015dadf107bb39762
0b3278e93936e5121
0d0522ceaf51fe16e
04961cb620a412cf8
03a293c550c1c5bcd
1b09729c3cc696904
0920ac19c2d212d1c
057d2ba8fe272c4cd
083e2ffe0436a1f54
0796ac5fc2bfd6582
0d57314535c46c263
0c6346c8b4fae988d
0aad27106fae465a8
09e6dd6939cc2d935
04f6d410e6ef6f4ad
0e34cbb6290fa8089
013bd1032e09f4d33
0c2b28225e7951d72
09dd4c7a73fc039f8
090901769da0fdc58
0125538f7540e9630
146e68c9486616424
0fd43c1dd41a41fc1
0823f415b1c4aaa63
060f4b200195b87e5
02b1aac2d9358b3ed
07e483078cee6c89b
0c6ca90df365cef21
0c7ccbe3baa160f92
0d7234b9ea6c18296
08e9f12fae6fc3c2d
07dda331e0e8ed961
06c5ce77fec8c7e90
0cc65865c71415d32
06223123d8e2952d2
09272e622e81bdbfe
03bdab6c4baae7ffa
3bbd113babdceb1fc
0256a5b37b47e63d5
006d8babad95d1eba
0ffbfb710932d6b61
0f12333c8b2b612c4
00c7d03d125628031
05f892ac03679f138
0602ba87a3c788e28
04a6c4d0a1fafb6e4
00c84487e286c3bbd
05330ef8a71e18a69
0417d4e6d8335a381
037dde433f154e8d3
04dc1063f0de3cd9c
06d2bd658800f38d6
0b61b01c78d64dbc6
3a76a9d56bc650b2d
082f4531b23119f73
084415492f1747471
09e890045dad455d0
0b9e42fb36f3253b4
0b1519af76e5bd0c2
059901f4d92887ee7
0b04d0314f9e7e306
050323ab83ad4bde4
007c98b1839704634
0ed2fd5359c3f1de0
04832b42f5477504a
0dea096dbc2d99472
0aab85f1878a5eca5
0d1c6f54d8dbc595a
0350ec9e8b9b35e26
368263d20ad8572c1
028b93b5b60b114f7
0fc2ca6bc9535d002
0a72dfb44167e309f
0d4d2cd7db5eccf41
083bd341b022a4453
07e34248c5e651677
02c0b4f134ddfd3c0
0e73e6396b3d2070d
0a0aa719726016b9f
0aece87ca5875b36a
02d503d61bf00a956
000efe64d35b797e2
0dff74ef6420e9668
096f3310f20be9c97
01e4a130d54fb0102
36f825e6e5a65d851
06088b6524abf9bf8
0d267b96af5ffa479
0b85e6488a1a5b7b4
00e51d734d35d4cc9
07c1f6cba77d16da7
03a493a45ee313a33
05e7f204962f3a8c8
0c5e6a67704316c6a
0e6bcfc89cc176b49
05c8020449e92e66d
0086e731a56049db0
06454d57d5c70ebbc
0ffa28884d36fbada
0a7de411bde0babfa
074c1d4d5f77e3418
15054577e7a45d6b7
04f5772050a73bfaf
0e6e12a3c6c4d169d
014b8f565b43ccd4a
0158556cc3274483e
090385ec8d8d0f163
0afe3ba0142af64cf
098cc28b1272d682b
0603f6a0d8fdabde2
08c527b9a70b87cce
0a5c83e0d0065e9ec
0cd44300f2d237c47
01d5e0ae99c2c8e60
06421aa5b84b61fd2
084d11c8b58a6d399
018b14b2510a3b0e7
1146c58fcd2e80ffc
06b02720095939c9d
04cd8eb36ef927797
0b17cec25099cf0f1
0dfe1bdcb3dbaff5b
0ea64c22006a8139c
0fee43d69ab2dbe27
0191925b17779ca2e
03fe9ac5e2b1a5dd9
0942219dda32d6742
0152cf5d2905907ba
0bfd442de0513ceb8
0a09121dcabb85be6
03fabfef5988d64ac
026d45fa0850fd331
00cba6f6c0930dffa
14baea6d66961c2cd
07c8080d17701db90
081a4e4a98087c51d
0ead2f5cb39e38d9e
0912b1507d44c29d4
0757dd6c6a549e1e0
023793edd54162277
090cdc0bf183bf933
05c068a26763b6799
04789193e7720c1d1
0cb24222bc784f6e5
0156dbde68ecb9f2f
0d36b50ca7dba7c2b
0068db5979a40250d
0b9be4c08f223e43a
071bcc1e9bc570b32
1492b90613fd3530e
07ab21f4e5f1de52a
04ac9e93a5e168ab4
0f99ad2525ed81a5a
09ada2949c3a890a6
0b420d430378a1f30
06bdff720439b256d
042868fc3e6a9d4fd
0ffa6b524f50a0ab1
056ad6aaf51a761a0
0959cb70369f1310c
0d56052c9a5469176
0e5988133cc995d55
0c54257006ca53f67
0da1a3bb733c36c0a
0472d5eb8af899056
18fad05894ca37853
0120230810ca4d876
0602bdb6026a457a7
0b6ce9b69de0359da
06b06f51d9055c580
0359bda8b9a5f3beb
095b4bf61ea803a11
0b42a336580ac86c7
065e1eb65752add85
0f36ea9daaaacd56a
0dc3d719d9790e982
075860d5990a65b5c
0a2cb497410871dd0
0259c78af0c2cd2d6
0336fc5787d408861
00268c918f5f7f934
173d45b2f6a0359cb
0451bdd22f7b78481
01201de1f1b5dce43
01cd4ef2bb043ba93
0c52f874822078236
0f049bb6ce6a6375f
09d39013a1090494d
074cc361fd1f099aa
0df2dadbea0c3ee6d
0fbaeea416e0141bb
079f708ea0ab51f2a
0870d51ef1e520cfd
0f27f4feca476e466
0623f87cb01b600fa
0f59b5260786065f9
02d96a1ef55a9daf2
1ce8e4ebbeffe5b4a
01975fb4d7fc6bc1f
0f3bb9dfb9009fb40
00e97a0a8d072a406
09ba54913862f30c6
0a2aec7ab6cbe6ca9
04424bb62dbf0cdb8
058492b3aac05b620
0599988d9a4ca6be2
0d072bca1c72be7e2
0ee1002eef567f72b
03fd90ec58d8b3592
0f5314ebf6bdb1d71
00d9424c5ea5383c0
0d1174051e468ba3f
0b678f247be1d93e4
1125f8307021f75c4
0f30b01a1d590c5d0
0905b44af14aa9359
05e4aa4f1365b0d34
0850e6eb8e7b71fac
05fd31f9935bc82dc
0f6176208c58b6183
07fc7070fefe90740
045c920f7f55fa538
0bdbc582cd9fc1b5c
0155a2d4b629eea02
02c7c6709105ba8e5
0921eb006d88552b8
06c04f02bf67b5877
06402cfdd1e25d724
0f2b9930cf83ec85a
10675941da29b47dd
0b387c89038114e91
029be3ba888742bf3
0822a982711b235e5
08b039f0919c35cf7
08339b9c75145d084
040a58cfdef9c2f48
0db5cb29180f717ae
06632d84a0a5b191f
010a0cbc063d8530c
0c0555ac4fd798322
0f36f7becd4f69aac
0e71d19df4bc97913
01285acd2ccb038be
03932c9f6571719d2
07e8197cdd62cf685
122c37b7b0f20a0de
0e92bb7fbdff6803c
03da2c574fecb7f7e
0f4fb406addfe3ba3
046b84c0e26a13562
0f4609f201b3cfc3c
00d819b1be6b9ef86
0bc359b723238b274
037c9b0fb54a99d27
00412c748ad68014c
02fab5d3f0623a6d2
0dc773416e82ef916
001d13f872fd4c426
05ab7e30c032fb8a4
0ff680dc5d1b1f8a9
026b8e330d655183e
385eff4253858ca92
09c65b3ef099404b4
0171833a262fdfeba
0e7293132a1407681
031fbffb13a9c2696
0235cf7fc5de99d47
00fc0daaaa9cba3fc
0dba673bfa81de751
05e341994beacf110
0c87e76d335e66be6
0f46b9ec523ee28f7
02110da72e88fab10
030c006a410cd0083
04f680f88d34bab13
0bc2eebb6d25b3a80
04786a4c15a61265b
3388944ce6d9f5564
04a1f966ff4985d2b
0de0c80fccc2fd2e2
0ae02655498b3e8de
03490d8e85e5a2024
0b4ad93bf5410a214
0c712240b61f32906
07bb83ca30590db46
02bcd6be8bdcb5446
023dd60e600584e1a
03db36408149ab204
0ad4355dbb6e77331
0793a044888af4a94
09392b1a5d2183593
0688579ac5b6b3310
064309fcd2c66774e
33bb9a62d7b19e081
0d16a08f0440b1364
044c566a8b002b9d1
0b36e77f943acf762
00fe1ac582a362f16
0436bced54942e216
0495252891a9a5692
075bc3ae284c93032
01009a4fd79189a8b
031e0938797ab0748
0dd71c99a7d846690
0d7da97ffdcbb46eb
0bcce82b7ff3425e7
045e3287cc5a59089
06ba35440adb39f0e
0d8ea1ffc914e33c9
1f0a87bb9b29d6f0c
0f4c025ceae929f19
0cc960e42d43264c7
092b36dc9a40c943e
025886069424a0697
09db19d4e0be5c292
08cdce81da9e0bf84
0237590c172209762
05b0cc14eac75b9b9
0648ebc6b85b03bf0
0df0306041ecd359d
088f5e0a7eb8ae66d
0e5089322aad399f9
0318c94aca1c75dee
0d1dacb7cb20ab8c1
0530fdb4d0c572970
1f20c4899e985a1dc
09f8a866e297d654f
04d9311bfcac7e804
0810209f10f13f2f2
0633859bcd6362bfa
047efac0af4bba2d8
05aa0d677b61f6214
0c1c2c41229e3414a
05469fdaef112b71e
0f2fb000bd17a6528
0f27967a77df43a8d
05f2c70d6c3ed3aeb
0655e2029f770753c
00c6814be362a9f41
07a259f1c4bffa3a3
0fae2a8bb340b6be2
10d375c5a7955d545
0440c381664f3ff5e
092834c996c4621c9
065bdf22a49a8cee1
0f747bd8cfb39f04d
0997cc47408d81590
055aeb91e3e7cb855
01d2d7f7ef1f220f3
0520403121b35d550
0ff39e99239a8aa66
04878ec2603a5a64b
06fd70088df7753ff
0f32c0735766a79f3
0abb481fbb0bc3355
0a8f1db045bed50c2
09c54039b5464b73d
1ee6e7e3b34b85ff7
0186bc417ba86c3b4
0d5ec500182b5a5c3
010dc26d32c6198d7
010c6151a0473553f
0c0607a638770d65c
037e415acd0cd47d1
0d6c5c0b885637ce5
0260fd03ff34990cf
03123ae0232b30712
0351a013d7e72c97d
056da7e7cae6977c0
06f497a0bbeb44afd
020a8ae72a116b4d4
0590fa6a89810a704
06633c165aca1d092
