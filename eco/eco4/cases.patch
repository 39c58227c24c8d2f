diff -ruN a/tests/cases/scan.expect.hex b/tests/cases/scan.expect.hex
--- /dev/null
+++ b/tests/cases/scan.expect.hex
@@ -0,0 +1,212 @@
+000000000000000000000000000000400005
+000003dc233e03b7081b49e32b0620adbaff
+00004cf94dff1f3be1df5fae839577d8cf87
+0000322820731e34bc6917201c9920e8cc53
+00007505754b5f573225558d67af0c035c20
+000018bd4eab5187d0ef380cb9646e3063d3
+000032efda973f52d5cc1bfbb7ce6a218e25
+00000c8fbd741551fa3640f9c70f1535d858
+00003a5d04593ba115355ce4bf6b59cb52e9
+00005d7335cf0a7fc8345c68395776a8d8bc
+00003780b3ac2fb7668928fa8b41204dfabf
+00004c3d580d5fe19cc71c9e5d384f8822ea
+0000334503cc0cd60ea66d6ffe45062b549c
+000026e72fb0614e1b4a164943cd34b49d84
+00001c6d4cc9716eb3d708c4f01e373eb0b9
+000038652d053ea411f5759a20b321b6142e
+00004cccc2440e6b06e974b9e72c67b503f3
+000050793c7e625b6ff75f1a8fad41c82b64
+000032935c3a665a587f4ed11d136f6b936b
+0000016f453e1a29bb1474a180ab2b2a390d
+00000a15c5293ccb50e368bf800c68d12c1e
+00003329ecdb680f3b354bf4d78b044ab77b
+0000110d12666c8a10616fa0cf213fa69558
+000071e0514067ba5df52fd755ec5c84bf26
+0000554bc1971b23b63a0499220846d7bb70
+00000fc8ee8e5556d89c55eebd3c17ceecd3
+00005b27df181a98f81c698c89fd6af320e1
+000042b88fde0f5d3b09545f8f9c4a2ea505
+000076518bf311f2f25a685dcc6433ae597e
+0000764e82174b6034dd434f2c0f29454c63
+0000729b71750e59b1ce34e76c0d23d8817f
+00006e2bd8471292511223a7c200192ffd18
+0000468a04f41dee7d1b322a245b01ca98d2
+00002db4fee30134d1810a8681bd2635dacd
+0000778623164330c3045328dd74471d26d5
+000023b5e70e412863614f71790259ca6ab8
+000069f7d76b63b906ab45ad36ae611cdc19
+000003da46dc3c36ca68147f5ebe44035dff
+00004ba172281aa54eb1688fd6f14a5a5331
+00000d464ad853f689b769a4074917da1130
+00003ca113564b936d1c4df500252323c7bf
+000040bb704833a9d23a34ae781729269b1b
+00002e8568d843866e4b4e6e904e070b6f13
+00000674e0d2011c9d9f774d45431e71f344
+00001edabfaa1b3883a24dbc350e66deb43c
+00001d6c88dc40532d5922867d1c2e49550d
+00003daa81f03f525bd2199bec763c0d575c
+000076ed41060ef52aed48bd384d4e9a22e7
+0000207f467c1a2a22470655538c1acb6092
+00004c0219e351d623c2255ec7111548bece
+00005d9af489721be7d4399db2d42eeb8800
+00002b1cb2cb741dc25a11041ba00f97f1dd
+0000366a4b651e14591a1207a0aa2076d6e1
+00004425c92b475f66905c42c0514580ce4a
+00007638718202af8888686963071e9de530
+00001ca0428317521fac57416e525ec8dad9
+0000227857d6408ec6c95c1ee46854bfd2fb
+0000658ba12c6325ce5612b6927c1b1dd695
+00003421e6d0700f286e3957ba58240b87e1
+00006cf23a60057ff74c690c02201c6f6eac
+00002395580e695aed810d759bf90c32d4ae
+00000a6f0e4537da42fb080da26d6acf8b07
+00003f5c76e43a4664f70400444a70fb41a3
+00006a41a87a715bb43e2184923e400f3aa3
+000158d2a08303baefca038efaba7322c1fd
+000000000000000000000000000000100025
+00001082f5723310a8fc03953c1e4417d98b
+000052dd96526c792c927102f8511e32a7a6
+0000213951f6615c37353d9f39641c11f025
+00004f28a1f9561f448b2f4c9a1f6918bd8f
+00001c5934ba4a66dd9b77a8709f2bd5c0f8
+000069a0b23754a7f7e1460053b8690e0689
+000010006b0f54cdd51317dd70693a29086a
+000010ca7523607cf89770b7a72022c0aba6
+00000ee9b25a3f6008cd1adeb15f485a762f
+00006dbb6d0c64372d4d00409b1e4260161b
+00006297b7815b6e69d01ebff43e0be7c9a0
+0000738cb2f8515cdeb434ff94fe71211886
+00004e2a7bc00d55fc95324c24795eeeed8e
+00005fab6a512219353412d88c9e69811587
+000003f4014d4c1945e85485b7af48d48f65
+00012e2c68af469dc1152a7011c41c5fecbb
+000000000000000000000000000000800015
+000068a11bb776c58db76cf0a1f81ddbbddd
+000056562af13dda596956b5a6f56f7a4175
+0000593ef3cb25158c2e0ff67823509843c1
+0000006efb375d333786260c13d43f2ecdb1
+000058dd39b25d34143707d852d61a78361b
+00001a425767490c586e54bd2aea46c559dd
+000017a68d2472fe5f0f2ed8259e667ee07d
+000034b599b44a8c2d4e6affbf4372deacd3
+00000eb4e63d09269ddc22867f11074e4e3e
+0000241127bb0c520c0b7163779336d10c09
+00005c79594d4bc90a480738176222be121c
+000027fef8535e9323323cc63a4d3e2bfa5d
+00006885f1020b70cbf4075b38e001faf15b
+000027f6fa102f9b3bd54f519fca2263a984
+000007a6140d010cd91049fddc6e566c4d8f
+0000099dc4c868fd4a756786ca001bfb544e
+00001e59d14114bd5c3b106548570ea702e9
+00000e6cc21a0afdabce06c5a5434cd8b9c5
+00002cf161564bebf41723aaaa8354cf6086
+00000d8a32813adfc2601128bc3659621ecd
+00001ad49704096d5e7409353c4409682ecb
+00002d2f45dd6852f19668d143f93d0c4013
+00003bbd0bd5700e41b0411285bd2029166c
+000034fe167b4f105483106924d01e889bb4
+00000cd42ced15a000112e2efa263e1de2d6
+0000670db42d3da220986f1dd08d22e1c4f8
+00000f6a4bbb3007f75236bbf48c5ccd3349
+000003f01e5a22b648fb113868a95c79f43a
+00007633c5c93e110c7507a5b65975bf7a86
+00000d11bb63109836ff40c5d43a4d472c6a
+00001280106c1c02d43167614c0c2fb2c97b
+00006e1d65ec62a677240b4d08882f7b7f9a
+00005b4caf882a21acc019b0c75c65bd4b74
+000065a106ec2207971c40a78ed0420d6463
+00005cac9031090fdd652cb532220f78e9c6
+000029aeae3f6510e92758b902e5522a2c5f
+00004820091842a91cb62b31f76f5768652e
+00002afbe22a21530a34020f96ab55914904
+00000b39247d092873225a201178379defb4
+00002ca85f1c769be84757aed76d15df242a
+000041a013c76155dfdb2fe9af50250cd65c
+00006abe00be41f8a8006ad519825a9ac3df
+00000ca3f049142592403d24e04b2c61ebee
+00004e26bc7d4d69350c28e83e9d4bb9b507
+0000455298f82e90ec3562c3b7502cee6735
+00006dd8ee0b6cc7807c56db4f0c343bbb6c
+00002b9bf53b035101c63c8877a63e95e24f
+000040a0f27a2974ec635bd8d1ba0f5beab5
+000051ba88e03ac090784342962b5ae28914
+00003595c4d07689615c26d570ec5190f9cb
+00004599ff58485cc9ab52311ee32d23f102
+00000cbd00bc76f433db57fa699d3953e61e
+0000244afce70a0cfbff3711e7e540d885f6
+00002119543c0753f42c32198e544e8709a5
+00000a1d5ed36850dad52e951c11609e0e95
+00007495df506378d611013cb32475ce2f05
+00001b15c1b623ab68f2730d168c37d905f9
+000006af77954eb37bb243540dad5b0e948a
+00001b6e32c025d970ac0425d18f53fb7dc2
+000027b17bde4fcbbbd112b0b1a041ed978b
+00000afffd7f6f1c03050f97cf934fdde938
+00002496c44d6552e08007b7e7a26a5579cc
+000055b535a56726e81b717e9fad18f84105
+0000521eb8a74097b2ca3f2adb483a10a850
+00006cad5cba4381bcba52d40a0b4afa82a9
+00007162e17a6b5e46e56f9ce6ca755e6cb5
+000075385267356d2c35753efa230ddfc18d
+00002cf2f28d26d9c3843dad265e3454ce78
+000041ced26705c5a3eb47c56de15e5ad9f4
+0000360e4df94665cdaa08c964e673edae02
+00000b0c9aae3c6bb1894d3c40e42b8f38c9
+00005193988574f0d95808a80d3422326397
+0000004a5134766f8992049f84ed3cd22ab7
+00001843a2e63fc76e346858105d6a2a9a9f
+00003ba7c26f1278873f3e157fd042a17e53
+0000634fa5ee701881950e87534674a26951
+00004a90baa239d656d937f07b8d6702d000
+0000579cc57a24d840d6622c89ae53491b5e
+00004a5df8760ded10a2112ee36e43791944
+00007721a8104931c3351b2618cf645fb608
+00007546a6d9119336ca65bcfb241375ae39
+0000502c6bfd4e6b7307592fdcf50d5d3f79
+0000078629d56fe043563e75d2902571a7a6
+0000700051ae3d809f833fe5b4ad345947e9
+00002cb6bdc86fdc881a53313a453452fb48
+00003f58e35b1a8be87c46ee5fb8331dcaa0
+000032e657816ed707672a9881e5261cb299
+00003645b29c41dfe53123f94729725b38f6
+000001d8865a2daac662265fbbf374bf306e
+0000585c3fb3549bf1b338095d7d590b3e6f
+0000318fbf4d5c37676c5c1934d911617f91
+000021f6c6e9648530a154776ac86c96927f
+00003c7a48154a1c98e208a0230f43975c1a
+0000150e433c60f935fc3ccad0261142b99d
+00000d04419f04f641c177039dde708e8dfb
+000002e90296364737745531e8463c74b68a
+0000059f8eff3e391dda7082b1b05a5a5d30
+000055ff7904526bbed70d15b5ef20847bc2
+0000754f9272087c81ac1d934a3754835de7
+000029ffd8af0e346cb80aeed1125487fb60
+0000013f0d4f6c6fd92c53bd37b56278fb93
+00004a8de557528c14485c85b6090b85c75a
+000016e7e46d25bac6f058fcaacf310dc90e
+00005e9665e338b1dccc2616a81b74ef7bb3
+000040b4ea8345e5b3df0124bd36680a0de2
+0000602cfb6105a378bd0e4e072443313ef0
+00003ffab5b67588236508671a22306bf5d8
+00004db9811e236924d665a119146a098be8
+000068b8ca360a199090716423914720a35d
+00005e40423e3004a0864bed588e0920c60b
+000019b53a2b4c2a2cef45551a5511b36aa0
+00005fae3fc03efbd8493c76d84b0376b044
+0000629676cb6df7f31a30389f0701ee1695
+0000454de1085b9dda5e77aa4468174efd29
+0000585e778c76445bc86fe5305165c46fb2
+000038f92b6012e2a6280e593630454c718a
+0000391df32e1b24e9194bf2ea1d5dbc1f7b
+000028ca2020743a91ab011c5b1a66b1ca5f
+000011406cd157904218423ede775d23e41a
+00000de0e16305326db170ead52645a4b76e
+000043a33147340745a872bcea473068cfaf
+00004c199c8309ee54eb5a0e0bcb74706f68
+000050c9f47e029cf0fc3d6bb7c61736144e
+00006119115b6b3853c5598583e7045a7da6
+0000089b0f3e0bb9398e382b8af312f6dba1
+0000146655126b4263b82ed36f1703f34fe2
+0000609165873cbca98f1684e9642fbcaf9a
+00014f6293351188d685410c6da9262e1d97
+ff0000000000000000000000000000000000
diff -ruN a/tests/cases/scan.stim.hex b/tests/cases/scan.stim.hex
--- /dev/null
+++ b/tests/cases/scan.stim.hex
@@ -0,0 +1,1092 @@
+000100000000000000000000006900000001
+000000000000000000000000000000100002
+00002a645a0d049ad84a6884b64c443c8eb0
+0000071ed361774afa024583178f11c5c0f2
+0000397078dc54f716cd07e9702746300a57
+00006a9124c53b6a707c67b7827c6ebc431e
+000037ff3dc34cf5c0762076f1e6345ffae9
+00000b3a44a916bcf21d575916a61701f15b
+00000557517f6dc61d236fa535246cb68921
+0000227a8ac025eec8dd3df486832b1a885b
+0000262a324a4cec6c8c63221f1b3bc994c8
+000031938ee84fcfd18f456227110ae00adb
+0000564762390cffbcfa190ce53823b1ef95
+000013913a56049903e358e028141143a559
+0000520c7cfc28d8369923b17b010ec4687d
+000031e0cf915c7fff052641b86e2edeb072
+000030d600a506dc456869caa86a180ce61d
+00014651c6850a0d56405774164a57a55c07
+000000000000000000000000000000040022
+0000076d5b3f6c7554a529040eb2042fb749
+00004be7b21970f56e8f138a10de229edabb
+00004b85b8f96bd4056506b5b6506a0513ce
+00012b1126896be22d0f134a3115401108c0
+000100000000000000000000001900000011
+000000000000000000000000000000200012
+00002e2c3d117469baf52d52ae9575f988df
+00000e086dcd2a5f9ae503fcbeaa0618bcc0
+0000721bae7349c233c53fcfc4f0189345c3
+00006125f7c35ac0d91a3bbd36a157e8b4f5
+00006572f9c376d111395169363059b20809
+00006f83613e403791b428b398f2027eb84e
+000005c3922e003006b4019bdc605d1718bd
+000032b906b01ac8ea2f304348e422b3b756
+00003a8160663e0344aa34542ed65a86b31c
+00002e7dcce753c83a5725cdb7fa50ae5dfd
+00004dd3caa526a200582e8993a92b631b67
+00003b5849a53106cc7929401ca14404ae94
+000017de70517435a5c71d4a1b4f22506ff4
+00000ce2e0a95e4318476282db74160768ad
+00006ff61ec36d89e8b90d5a49cb591f55d2
+00005f062723418b44e9165bb0cb7747d256
+00002fc20573549a536e3ed26cfe0ea5b60c
+0000089f45516d584c95010ad52b04386445
+0000219fd0a428f1c8e327830cef62599359
+00005443de3a5c23de1529d19bdf00b80cd0
+000064fa60b575d63e8821d7c52370ffed98
+000073afc35c6e2d3f5765003bf1553d0e23
+00006a7a418377e1776d409c508a46e19812
+00002392f0c064b600b60801c6bf3756359a
+00000752a7ab150ae3af0c6a65ac4a32beb4
+00006ab4ba1633ce512c202a904f722b3042
+000026e8bfa35b33389937f2e2ec18deb7dc
+000040456e7c043de4cd51f9f3f323329ceb
+000015a2f1cb19b9f7b127a7406230995b93
+00006f1c06e056a3ab6656c27c04248422e1
+00001b60318a05f0ac5f08a5d2677757afa1
+000110c99c4c33c89c504ef584a9629286a4
+000000000000000000000000000002000014
+00003f8164a06d8728e72462aab504055c1c
+00006bad251e41b7e27f09525eee38b430e3
+000023ddb6495700554f17de2a746fe414a0
+00004575fbea0300c4af52398f6625d95921
+0000328663ca08e595f60d471ebb0125adc2
+00002d228fbb0e60191b62fc0c483f2982e1
+00004bb3a06d6c9e57c74c8f5dfc4a28b856
+00005d8b2cf108c81f0050f52dcd50f87d7d
+0000131966144e3f9b2b2e1b4dab5f42aa50
+000020ce424a128d248e6ae9ce894336873a
+00005b6334823a4afb045850575a216db035
+00003a12df18671e7b670a41cce562f51cb3
+00001d8913315a4754945608e6cb14c96b8d
+00006b04680436a4215239b93f5f47cfc0ea
+0000465337036e6cd46d265adf9276070abc
+00003b85b78f0cc81af72da2c7493fe9e4d9
+00006383d1bb14943f380e58a2a31e810005
+00000d5733454f8dcb6a2834367a27d78a48
+00003d8e55121fcdb58e20c687ee48e3fec3
+0000485c8e0246eecc4511b923c4119f3e6d
+00005eb796734dc3112731c696a06f5400aa
+00003531dcd2342718604b96d23374224409
+00000d4bfa1f0963fbf84530fcd41ab4c090
+00001c6303f349f991615ed4c8fb0471326e
+00001a067ad63ae6995406cb2caf6c5b0e3a
+0000264980300f4debfd083ba5ac10c453f5
+00005ac41fa749eaa6b95a5b536971d2cd9d
+00002cfb841458d974df3784435b18256643
+00006d4f41ef107c17f318bc045003d5dea0
+00000198228267ca8bde105902734432a615
+00001eea0fd84cd2dbfd505dc28d6d94f6c3
+000008d9a3942a0e0924453f21bc0c1a2a7f
+0000718adda96a7183d0215dd31f0a1a381e
+000046f7dad4433d031d081ceea34127fe89
+000043cbc63d1ea01eff3c71726e674d8f3a
+0000556c5aa45a8064cb12b0ad3d11a79697
+000001db91523e65d7dd4b15a0c536254b43
+000049e3bef8111b93da0f3e2c2e38eb49db
+0000682f30c36aeac2510b9ee0b2020b10ea
+00005159def73f3a6d842a3fe35d25f6e0fa
+00000452199e7389d2c1170e488e6688c8d7
+000062dbf410719a29f01ca8e8b92df18ec7
+00001daa99e30ea43e143b37b5b0415c8c42
+000000c3d90036a120473117fd470cb2829d
+00005b18bcca4ac1334473f851a81f2320c4
+0000768c1dd34eafb8bd742fb64638bda4a8
+00004c45be830f05f16a4c70a5963d57c79e
+0000209b35b214e6060a48618737673db356
+0000394273b925f5bb322fc1720836aa9dff
+00006119bf555b53dd2b598f576238512f51
+0000388b5bce5ece77a702011c9a096a8cfe
+00000e2204fe680583b24e37aa3d4ce93afc
+00005b021034010ce7f154cc879269ceba26
+00000b061d614c2931c26fabe2553b07dad7
+000004df06e719fcac3f173e7dd6118e7c93
+000074a0b0c05c94b6e22ca3d82c3c0a4513
+000011346e82678394d83c5f6c0a0b6a40a4
+00000209cbee6bc4460164bf2b0a2ba6cd3e
+00003e17fc9d20a6ff7a7454c9f84cc46378
+0000608f29b96d64c2846bc8daa320c4d7f2
+00007420f0381a6256a861423dfd2df2e1f2
+000015a35f76722503482178d69e56e33c45
+000031653b9d1b5c02ff700f978c42f37670
+000047dd8f8e07c077735253396924858c46
+0000376d6aaf361b57fc1837c745344d30b0
+00003612140200e4c931229ea9904eb933a6
+000004e5118e2f2bdd1e5beb1432085f5f74
+000022e078e445e33c34035c25fa5c4a5e11
+00001bfe690e295cf325609590f4399ab2fd
+0000646ff45c42e5bdd332502d831fb45c14
+000039c60c772f0a0e7908bd138d0d7426c8
+00005fa6d9821eebf1a40889573315eac3d6
+000073ee2e2c3f5d6469511d402b4af0e5f0
+0000240a5b86661b642a2a2aa1c45cb0e6e4
+00000b88d0b807311a294d16aa3f30913512
+0000132a78e1759ef4ea48eca83832df3be9
+00004f299350188fad096adc3e732aee2b34
+00005e409cf7466c1bfc01e398035e5ad104
+00002c4a45ed51729959472c00fd52cc415c
+00006b0459107393de3f183145eb0bd74235
+00005d0c797e61488dde1fb5acd06b64578e
+000037f04fec4428124836c1268d691f8e5b
+000027b82865522c4c4408a33c3451ebb1ac
+000049c03648508061415a497ee01155c9af
+000069ac3fca1fd1d1240ff49fba078e9bc6
+000063c12dc1376008d538a553d01d7719a4
+00005016231800f4c0ce27f7210d42525593
+00002d356f986801fafd674ef5fe5527918b
+00004a4fef7b2c08b2713450b5203bda647f
+00004aea402128accee200831ffd57bfe35c
+00004ca72c131271e83035f7313f13df317a
+000007546834437e64f11536fc9f2d8a3bbb
+000005b92a25209c645c4d90349d17d4a2b2
+00001817e9d32aad389100049b6c2499baa6
+00001437362b0d289ade23154f3e119825b5
+00000d209c9129705d0f12e0a4da7764239d
+0000663bc1023ca423c66eadc2911377e4c7
+0000525f48351e73172b645a261e5dc0c6a7
+0000153a3026677710506993928438d0d4e8
+0000720eb12007ac1c42521110e9365f850e
+0000688752123c29f2b44f5c6b5439a56751
+00004ebddc614ca11ef6770afde42336a6c0
+00003af4e7ef5f396bfc2d87b90b2f0e4b87
+00002fadb3f114088e363300ff0875cc8ed9
+000017a1e15349832cc775c784f7721928b9
+0000318da47c2288549327c2199a0637819b
+00004f2e1bae4e65f30647b0079a2c9824df
+00006c889a165e41aeea0c39eebb5419e66e
+00004c82afc930cf67e3246d2e273fb01464
+000013138852633ee30f5c04523c3ecb94c0
+00003957720d35ce8d8d2b1cf35a56210230
+000005591862099bb8121775bcdc38b37506
+000033a89fe126079149361d199425df86f4
+00000f954d9937cf9a8f67e96a2e4c997259
+000043377b0215a6cb402e18dde64477e77d
+000066cde6456647ef5e770b6ead1ded2f13
+00003520bdfa5d8882cd6b5d7afb26ec15c3
+000067024db9178c9b147737a763346ee041
+00002c423742419bfb944f2a0a5917e74c54
+0000553a60cb01a829d8017983a657fc97d5
+00003821a76024ef08c621eae9735d9662c2
+00000a2fef243a6130983663185075aa614c
+00006e8bc068710f2d5d0966a57c13147462
+00007180fb072fa20fdb08eaf2a05ab1a585
+00000376709212207e2342b7794c76bc7868
+00006f3b873d4587ec9b3083295708d5b8d9
+000018283e551383607850989c8222c3d297
+000054ef81aa3192e1255e7bdac74e43427b
+00006132be9c07d0256c07dedefb0c00e6a3
+00001a6244236c0a4aed23ab05521b89c4c0
+00005a8f9ec63cba89d90a6e730b3df899d6
+00006d1d191e2d26c59f23bf46c323638d23
+000009f5e284410400c03c82236103dc3e8c
+00004598f1d60dc1a3a201e50c6a6be80b7c
+000073fa4bda67e576503c8cece83e9b74e1
+0000676662c21be317806343440f6cf22e6a
+00002d2abe2b740e44123b443cc63ffdc775
+000007dd9b6d3c034d7032565b8513f2ca13
+0000181d4c9a21e2888910957b116a87f495
+00002980477e10b1786b2f48f9ab5d3e05eb
+00001cd969443dbb0ac43a88bc36122f938e
+0000581b531771387282553c7d5f2910d5d8
+0000425acea35dd0a442197b329f5cc0a4f4
+000032591daf20f5eaa644b5dce550290cc5
+000072258eed16b4771e2d973fa306c6e1fd
+0000713f7f2d4bd6f2f1069f274235b6ba84
+000068027a255b7bbd033775f7434a6d1499
+000029aea93f313096dc067da91459638343
+0000389cc5f61ef3a3fa2d67448277ffc17f
+000031403efc21a0a4d21cda29d5422e6774
+000065109b2f06b890e02fe274594204bcce
+00005c21580e6b76ee9e38f6209a5e6428d7
+000025130525239a935245fec3e306cf858a
+00004aceaad923b813b11fa440761bb81a13
+000034466e7e24c2945c73d902ac4a8b9c81
+00006b70a09b169d37400e11c0316de3a3dd
+000022df92a233efab672c6994fc06ce48a3
+000013202e1e73ba34f33a5f24e102697212
+0000606d670b0f0fa5610978428571d66b3f
+0000623fd3d61fd8d53d33be6fab0a7bdf09
+000068aa21992ff996c677f1bf482ba27d82
+0000628d24d135304a1e28e2ca3a5f1a022f
+00004cb098151cabf407280b597568e813a7
+000045003f835efdf128774a335d161e98cb
+00006481607e07a043976315819c00ada18d
+000044cffa6f208ceea8250269af77df076d
+000042ce19370c115c345b4643be65450d72
+00006d6ab6723770ab7012bfdd095389ddf1
+000011ff7b783e1163e8038931765390c6c6
+0000146b8270710899de4ce28fc5130aa5bc
+00002355619c4574dabe55a061a101fbcab9
+000039d00ee174c4557776c3c1d37357ca2a
+000048034fc20cc2713f3439ccbc5905dfe7
+000070dda0c02848bc5f30bd8e397281291b
+000010d5456900ba9aa1389b48673b63f821
+000076df104011e598dc14d5b79473367673
+0000694f0051346cbed05406e1b36b7f4ec1
+00002e66b91e2da0d48e490d195d255d55fa
+00005303ab5c35f8adb227e64e3b5aa83139
+000033d127734b2f508736d2f8277172d3bf
+000022ee4cfd1d6e1fe15e17b5f60a0a11e5
+0000277716432ab9e9ab416ea74e27041fc1
+00003417f6fd45cb2ebe25d76ab10dc0ac78
+000007abd71e2760b34160c2d54526ddda4c
+0000012079f077783b807450d5181e714548
+0000356e755b60a2a3262d353df2488142a8
+0000501eac636ca0a4c5685fd363765c9b8f
+00000e7e8d5009e249a14f32ca064846e8a9
+00000e47d65f74d176074ff5fed141b78399
+0000610187d512068a552ce57d0b525a234b
+00006252570108a677691e4f751418b03a9e
+0000642fb2156c691c481dd321ef0b514cbc
+0000506946e959e1bfc9434208cc702aca2f
+000073012d2b384b13624b29097073870eb0
+00003ad52f196697ba8d5ef0a3753c222f40
+0000134c068c7728f81b06c7aeec2be8f228
+000017a78dd038661ea25b4ed5fe44e4cd5d
+0000721da8816f9e7f416d2dccff41bb7406
+00006ee8d2f83f7e584548a3afe20996ad37
+000015dae0f319f6a86b549056443f7b9180
+00003c12d7734cec363e4b1569f06e3af148
+00007330bc9854584641747e84a9078f72a4
+000074a0b26b0fcd7fec5f480c2b6d1acb5b
+00005d2b379e684aa53464d672846de2b23c
+00004715c398149729530faa460f6dc658a8
+0000472c85e0497e195d4e10f09e1f593d55
+00004a1536526571450f1534131846d3cf23
+00003cc91de66cf3f4502129354d6256cad4
+000073b71440014da690217d43016db6da0e
+00002c3178ad6530c2cd00248e0b4c706625
+0000497cb1ab678a116413f9d247290c10f3
+00005b6a248e61ef1130402830373a9802e1
+00000c64d04a2f71e46c526c6e62322134f3
+0000653f49893b74277222cfefb630d22690
+0000525f337d61dc387d5cf0ea78755808cb
+0000628db365746ae0604f41466c0a5fe232
+000037cbe50218e3a9782010a82a485c0ce9
+000060eb81a20e7197174c0e2cf322a82f1b
+0000331294d3355fe85847bfe1ec719dee36
+00003f0e175913657068379ccdb629148737
+00000d49d0571e43a61d0076c6224515d66e
+000008a120d35773b22229b734b767e7f6d6
+00001d1dc6772603ef0e5d375d525e21aba2
+000032ce981d258dd1122b10e17074d9563a
+00006db4a51832edfef41db75f60675e6c37
+000044a29ca5439cfe656258658c71aa6e5c
+0000245fd3956cb9a70b182e69345ccc992c
+00004d5d115545fdd59530d271cd2e790a85
+000063ca734d222d3e244059e6f10966570f
+0000305a7e855d8b033448ea5c764581b764
+00001441c6f0382854843610305e26648f16
+0000403a747f06b39d3d201e9518470d8d67
+0000637a6c125a962c9332e5e8b45f1b290b
+00006a94afa51b7a5c4b74b467a33d436f8c
+00005f6f7ea074eaa5e80cf05e8859f8692f
+00003e556b93710dd4366d2bf3f1064ea9cf
+000014e61fa2143fb4de6840f8c63248d583
+000062f1d6ad02b52e485852b92c287d7272
+000064653dea03f6bd93056c0db63de3b3d1
+00001ed70d20584731ec38b255612b6ff8ed
+000064098ab64646ddfb7638007b518efd3e
+000029975f5b101834da509c747446b8fa8b
+00006616898b5e781e1868e9e7c30961ecf6
+00001b3c1ed5674245ee42b3b1c40c97e9b5
+000057e8e450063345ab674801a9583418e0
+00004495b1591910f81c3772a4417382e39c
+00004856bb763a5f44846a37678d06a3a925
+00006a86646458e2ac987138a5e46fbe7848
+000018f9ad93031a2dfa745e3ed505c93593
+00006ce3dacd6b6f2aaa13c3912f225a78bf
+000053b083353ce6677c3ab1436277487b38
+000075eeb4a64a17c3e27204df722292cfba
+000029a07add0724b6ce0fa566dd47980e2b
+0000348ad1f746df840d5e52034a19bb1e45
+0000571844785bb1f53f6cfc9e37330ac10f
+0000088130203283fac3399efb0f51386a90
+00005745df863d023ae718ed1fb56b12915c
+0000126e03642421a03567d37bf861ced543
+00004d745b8a520494993ac2e84817eb7b47
+0000569b53c80f507fc919b4a78924992f2c
+00006d3f416d4097991c051399be67e0de5d
+0000101091f11e82db900e34416b45fb00e7
+00000a216ff151826a913c75cda244c0bbfb
+00004daaaa7115c2cbf159638dfe625392e9
+0000213a65db74a57aab4af28d0e4cf6231b
+00004fd1bcf0315355de0ad23f3a5b04f264
+000067cba8c506d667df672e937940b76bd0
+00001ae4284e1abfd6bc33f49e4b60aa5091
+000023ec3697286f48da28fb8a491945b8e6
+000022579a0f0d8eef274c29ef20755f7399
+000068b21db102841cda0a978bf87293c0ff
+00006918ecd417caed271326d73c741c25c7
+00005a667a1b3130707667289c2b42e3e726
+000033d3b087241d2efd3b2ab38c4713cea9
+0000085fbe31131b23d7216dffbd50ace7ba
+000000c35e5d5b4418481071ed7a3fdceec9
+00002b4f75005ad6dce0762c6dc2474bcb9d
+0000490154fe24e9ba663b72df096b637a17
+00003471146a4256c8983f11b256131fdd44
+00004dc610c23858a7792a1f7d3176f43b7c
+000045f472551d623e3762d9fc556e108a2c
+0000758b7e4f1ddfcc52356488460668184a
+00005c911f3224d0d0b4735d5d35583cc9be
+00006094a12644c8be81316820e42dc41a0d
+0000098ab81262e93598103f1580717bd006
+00001c9cad6d5910947a0b4d142a54237ac0
+00006092539a6a049cf43ff914d1476681ad
+0000627ff41b2a4744382c27a41f55d779ed
+000069418bdb51b68e0a2c6996f17352ef26
+00003305db21104a789f39c9fc994c09921f
+00006688661a51a7fb2a308ffb6574d685b7
+0000468073f73e262dac46707f8b59f08446
+0000232c85290cdfb6c5281918d21b79c20b
+00001eb856fc0a8060aa00a3be385eb11107
+000047f938db33621c351417d5c828b96c46
+000010d31d1d17d964f151f9996d1ba85d31
+000007d83e5f1bd21dbd4232c3e621aeeab0
+00006f727eeb43933c760d69dc38175b9088
+00002979368d3e59f3ad48374c096378b43f
+0000150c577705e99f0701401eae24a96360
+00004e85148e3f83d2132c8868845dc539bd
+000005ab834249fd18395972ea99403cb8a9
+0000064f816a4e5c362e7646193b498b0e62
+0000424174a5336b559e552d83a311c7d214
+00000c5cf177096fe924437bc4d3030b8c4d
+000015b7b0d374b8df13463604652eb2f0b3
+000050ee20f92c3606a166da24c6247a4b05
+00002a844ed36cbc3328700c7469121a84f5
+00002509c52e03a7b0fa33834276608a21ef
+0000426c2c361018dc2d11feeff458eff572
+00003742802f3e4124a03b818923240ad1a4
+000047d671b1347192b224ec23f55bde7141
+000030df1aa77226bb3221564b0b1dbcf039
+00000e4269646dc7e8685caa18ab72b62605
+00004189b01d31d490cd74c8c1083254ccdf
+00001910e875523c34ee1a502a14527335b6
+000038aea6323ebdffd2575796551461efa4
+000047efa954600e70b56081ccc2706bac30
+000043dca4192394ac753c586172675fafa6
+000056c0b5231d46a16c642158ce3340a307
+00003effdca36f66e7dd2f8ab45c61cb4260
+000017da3ef261ee047375af8e3b72707b61
+00001f55de0402aafce5031987e6628644ab
+00000fb59ec50a97befb374e62ae3948a865
+0000554b032e32455f4d1e978c571d6277e1
+00003a4525c9676e2c5416083f43763d75dd
+0000028f4c7558a52b1170587ee270a7a377
+000042bca23139d39f94131f98b81c80868d
+00006d17dafb48c3344d4eca78c859dda8ad
+0000035c2b1634b9b2ed72007ed740ad65cc
+00001cdfd1ca33b2ac1c08650da96a9dd3b0
+0000296e01342d994a773646ecc53db04e68
+00003c0c593955ba85e81f5c770e1f82bc83
+000001eea0c94d0fb7a77728fce34f393322
+000048bda3470a98be4507da21f46a3ed6a3
+000039f59edc25b06fdc588af1093e403ea8
+00003efb4166085443b673757bff6710a7c2
+00004447ee6469745a2c28f45e9f70fd2ca0
+000027275edf4ef3e81e43ac26371e7f3c8d
+00000096e9341b10ad86324705bf107ea292
+00006b2401e3148835f97430bb2b0019c45c
+00005f81cc9b2b2038de1d3962e4111e136d
+000041d1d8552b7be64461598d145f38b8c8
+00003f98a236709a94433e94985b3fd1516d
+000058a26ab24b759222410cdf5f205620cf
+00005d46ede34d58c2bc17fa5a77670e7529
+00001b52d1953d7ccd5d011c962645576ac7
+0000613da8dd288744303724d4d33d51efaf
+0000372cfe4055dccdfd5ee09bb03acb98b8
+00002020bbfd518101004a3afc092b976fcd
+00005e9f368075c085d1146e37ca2ca1478e
+00005690365f0dc881972f0e9459520f4013
+00004c18aaf72504fc514e273a892849c9cf
+00005a12d3d86c40b8fc71b5527a3c87da5f
+00005849639438f0121f5dc0e5cb0d18a102
+0000304ca7a952a7a879707e18fa5811eb16
+000006accd457450c52826de3ad329f9b0d8
+00002395750c0dc786ec1d98332c1e3b1bec
+00002003324a236e6856158c632c1239d294
+0000117e274e7384e9d103d0c42b19c99f20
+0000283981844fa3f27d70ef754d6e7d138b
+0000321be0c16817f9241dd2a39d29f66312
+0000369e1087277d887b5900b8881efd6d6c
+00004635c63b7777e4a70e55545301ece380
+00004a5a9f0d00ddd00456f8997b2d3a02f8
+000005e5658b104f1bb16306b25d69f31fac
+000014613f6a51714f4877d7f2645afe87f4
+00000a727e7c5fd8921675ad80233274d2ad
+000027ac426d19f5949b32dd2f6d08615290
+00001aa5cbb156afc48210e3b1bb26f3b4d7
+00005c5318fe687c5e7f156e926223659398
+00005fec66f657adf9ae15126b9c254a53ca
+000017b994ea124c1b993b501b9d36aaa3fc
+00004c2b90d805e73e5f07e4e69a2f14cac8
+00005b4585b817b802e5703a12d74fd3b253
+000049f513c311610e6515794bae1f4b3ebb
+00000bfb951473e90d826739b26f64745522
+00002e0977904d3ff477715074ab2706c21e
+0000165d049e4ef2314e0cc48bf103c04a06
+0000310d44ca6b05b7f26e9390962644c440
+000006c3f8985823525056a186db41ec1610
+000032cb6b7a6fbbc8e07275b46b67107e91
+000076dd1a6018234ddf36ca76293fce3402
+0000050b7a012451cc5f06aa30833dbae8ea
+00003a0103de5bf38ff35cab84b003bfe0e1
+0000692cb483573ed1df062d2d9e00335f7d
+000070d0d8d547f0dacd0295871a6b1878c3
+00004aa3789126b50f351c7d76e51a0268e3
+000072ef6e345762d8203194901b744fc1d9
+00005e1cc58c1bee03770011253823175a11
+00000c0e6d3815b571a940f37aed062c6bc9
+00000143bfbf101cf9766aec818726f1191a
+000009010b322ee6f73110cc3d4a0fbdb28c
+00000e12dce971bfd83b6e17d76109255a19
+0000692456a31760e6d954cacac843a86682
+0000406f22676c428a15331b2a3543dfedb2
+00005ef1ff8a19b65c8a73404de223f957d7
+000015bdc18e23b800d00864e5d6021a357c
+00003eea62bf73c9558e006a68ca615e450a
+0000038182661f713f9f1efcdc836d669596
+0000564b3b373df0b52d590c8a6352a97c46
+00006660ff7505ac142b32c703bb455e38b0
+00000936a42b3dc49b4e7496e34231085dfa
+00001ea2d275332755826f6200e50a91812b
+000001070dad23c8647c385e30a80bdc9f58
+000077cd04ab5312b5c43bef935e1810560b
+000001aec6c05352a2dd720f1bde64042324
+00006520e8cb119f0318170bcd9f203627df
+00004189b6be6c14708b1b5542890d485d29
+000057333ec553d462483af6251e34e5a478
+0000541b93da1674cf2b3216d62449c6b10a
+0000448bcb4a3c2db7b00ea4c3223a924425
+0000056f92a44d758a290fb1e61d4b499d08
+000010d95bce30f20cf73178a8b86140d559
+00005e5849dc21e14f923a6ffed2037549d6
+000049977033437bf618253bb8b1516e1690
+00004a11618204e024524e18104b42aa2b2b
+00002bb4a9d520cd70bb262636373de887b6
+0000519581a1284ddbc2557798213fe54cd5
+0000319868db058809d5094cad6c3ea94296
+00004c16809d32ba8ea14bef9e163a98c5b0
+0000180284ff7136df1e4802f22450243bb2
+0000086f265a337f2b4f5093fc5652dad289
+0000093537760b2e224f29eb243733c79bfe
+00004840e0f505b18baa6084b64a4acd8286
+0000123272fa376ad29f70b1984b3d1e6ac4
+00001234df384905951b4917aa156e3c6b8e
+00004f21dd3a5c4cf9051c264d5a74d4a0cb
+000062175c1658c659ba07484da75dba50f3
+00004c151fa63bf5408645709e713daf9453
+0000100573e750cc238e69cfee932c8ccab5
+0000411403174962a4783aae82c11377f525
+00003b0dd84f4e14dc53398db3b802da05f8
+00006920f51249152b17103ef6461aac65c4
+000031a1da9d6686713f54fd1b78163250ec
+0000561afac2649259721a927ba141d31334
+000005626c861dc11e75541fd8541f41338d
+00004258f602082e1ef70b2088da67a5391d
+000055772b8d6025c489208e670a5a139a80
+00002235ff90708c6ac74045099a308a09d0
+00000f7ffad874f85087508bcf3323781a3f
+00001ae2cae72327c1fe3dbf00a576cc55a0
+000044b68d693307638a4079f1fd0028ece7
+00005823aea13926fa3616e7a8060b7a3a66
+00000ef2177d1c4aa1064c187f563f25d228
+000032feb0264eb439823ad10072623839cc
+00005ea5ef782b5590203f6f29c614e0b332
+0000156befdb3baf02c055607e1825612168
+00002eb3a6f075772d175dec77a95dbba3cd
+00004049f9cf71a97c3c050fa03375425c8a
+00006da8ea3901d1742e494098855011c185
+0000673c5d25562096c115fcb7de002a259f
+00004709c244635fa3484ff7c1931a0f0a23
+0000180c320d1572448f42b15b6847ae3452
+00002b66dc8c2838f6ef3d3e731d5a450174
+000004d22e616c3b83c669ab49545f73b57a
+000023156d6b0e5a03ae5ee5c5dc6b150caf
+00002c8f70934519d43c65ba04f44ac0d280
+00001165238757ef1950478015c81e1893c0
+000033182bbf43b9e7ee1e970fc63c6ca913
+00004e37f4ac4053d4bc2273ec70282a65fa
+00002e5d3c447283c35127f7ae7b54511701
+00006a3e79710ffc61c35cf4b9f76ef0235c
+000025689999409dda442b0368ff43b0dd48
+00005bcd0c1c189f8e777035fdc34bc27b95
+0000757227c328252e5e08ce170e6b48972b
+0000572372be6e71cf96502e1b1d5d9f8112
+000020f8a8683c9f8b6a5d3a52d708321c08
+00005eefbf7102a9606c49ec0c644466458c
+000017363b30046d9f8a73631182578f0aaa
+00001271fc101b4f4bc52e5bdb21132bf0b0
+00006a4ef8551b05ca231b47ad312d11e011
+0000343031bf3bb5fbd62da9a3ae45541aa9
+000053658adf56014e0a037b83bd73044d79
+00000199f529561ddaec0f66c0be2958e2cf
+0000114aa27f2d0fba8645aad20c36485da8
+00004c4e425f0b6b201e6c13d7d243af1c1d
+000006cdc3a02e7dcaf61d8f52133ab81baa
+0000387c4e4b495a47775dc030ab771948dc
+00005d06489542d6dc3444e3510a184adc39
+00001fc7ddd24c9e04af72ea88366ed4476d
+00002ce02eb61dc027134bcdb99735d04c45
+000045c04cfa705e85a671a745e56ba9424c
+00003ad88fbb4801d3c75659deb41617ecfa
+000022aaae7863ac3d381c3bf1a401d6bfd9
+0000450cb5e6524c2da52eff9a3c01539e9e
+000048aa916519804faa1342d84a04ebc7c5
+0000217988306282c78c25b0333775742a18
+00000f551561600876f3309c9edb07f44834
+00003a8a14f219e351785b4d8eb84292b223
+0000433703f31f7a31fe3cc7c8a61cf7be9d
+00003d7c283f680d0e6b7521b78e2c7be29d
+0000578f01ec6b4969510c3da5123061ae27
+0000084f438239509a0c550e33874f26a778
+00001c034fba1afa5ba0557c230605292bfa
+000025dfa19e62c88d483abe51f50881be82
+00004bbdd7641fdee8cc5ea3b3c622c6dd13
+000025d8013636e107f55126a23352828565
+0000261e04a8736a11ed0cef7316412e5488
+00006cee002c76d1ee274f83f9f029a7b3d0
+00000a002d603fafea106c16b92933c5e820
+0000747550d605daae03257a33d70b966936
+00002364b81947860ba141814ddb20aabeb1
+00003fdbef376d686ad2041b2ecf200a4cf1
+000013243202052f7e171eee834946d7acba
+00002fe8799b2494df37329da0f92f07f3cf
+0000352574f30b1673980a85f1ff166e51da
+000058bac8f14bd274f8411614af56ca7979
+00001b4e48d152e6fb035d0c502208a5ce12
+00003acd04f45cfc1c1519f1c43a3d020f8a
+0000564c1d62618ca194302600f674ec7de8
+0001193fa8e44a6a44bf117b475910e59414
+000000000000000000000000000002000004
+000065a58dcc0f347a7909e53d1f0bf0b264
+00001f2df3a03a9f9fb85e8c23552bc16454
+000056dcd980537927a01036d680052009e6
+000056f0b59b657f5b65372c98105797bbce
+00003f54028e29c34da5271b221364b192c7
+00006f542c790226032c5b7d81de55dd4700
+0000188bddf0327a16ff6d033a8a31f869c5
+00007749a3bb6f31cb8f366a84491c158d0c
+000046d466881ee9b958579623d72101f673
+000076af7ef620a6fd841363a0736af3d314
+00004fa1dc4d25ba7bcc7197429f64b316de
+000039b8b2cf404b42bf069402080290b358
+00003fe3aeb26ed1fac451231d532ff6f519
+0000181ad03c6c0f679f438d5a9f12c90609
+00000e267c0b564e228449be6bf9772b2931
+00000c3f0c6c63b099355cda10335d266430
+00006465c2464b6b4cd46d93aaf73c726116
+00002dee76f9186e5f14405cd753203fbeab
+00002c543a710b35c06a7051737b59c2c63b
+00002c13b4c91b1d4e1729257a3c1ee98643
+000001b9bd3f07c20b794cc4f3a61e8d75b5
+000031fb257e0f2c88020be9279c31e6e5d8
+00002b304ea96df82f916ec06d4c16f14306
+00004567bad25d4c36ac036f9e501038e84b
+0000295f330006a9fa11201665eb052cc5a9
+00006a8c039b3654d373238179862c511beb
+0000572105944a2f1fff61e8336667727889
+000026d6b5ef2a3aab5a71ed74014e232091
+000068a539440edf2bfa202de0280a99037d
+0000677df0e1741967595afc54ed34b85ff1
+000044c3d4e94ebe21a23910af8c2da02ab7
+000051a6a90727b1a0c22728ae9d0bf2b509
+00005014756f62707cd5524871ac353df135
+00002c039b14275d9ef709768aff338088ad
+000060d4d5a60d3e1f5c012b60be1b55ba13
+00006ac7e2c0579b3f2d508db1db4cb6408a
+0000220b700c75501075770cddb76cd96c6c
+00005c3671ab21cf1c37740c380b25d52f44
+00001217f229754ed28a11c21c1f081a1dc8
+00004dfa4adb250b6c854317ec563a9f0a58
+00004ccf7f2403c5ba46680f15ab66ad500c
+00001943793916795ca747b760d53b9a3759
+00003c88b9b22818a3486ee01e556a9bf6d9
+00001eb071cc0ebd5c6159d5dfc130f47b1e
+00006b02678a3c59e8db07384ffd6ea54c9f
+000034fc3e4540d264951fb7b9072b87c1aa
+00001ff0b9df5c7c1fbc04a7cea26b76030c
+0000577fdab521ed2e6f68bb47555ba2b9ae
+000029fb7cfd37e8f4aa4d739bdb659ee55e
+00004ba27f255eadf36454af168e0c1e9b84
+00000cc6cffd468659052f2e6b584c6679fd
+0000768e47ba30d2c2491915ea4f63e918a6
+00000910c004262df99b03676aac61138bc0
+0000372c8c7e24f493be3f2ace85592317c7
+000036420eb22ad61a553989b6ed2d59e270
+000043034b9a0a051ffd30a4f7c14b17f3db
+00006fe52ad3525a0c484a768a4252a96e06
+000040b0b1fd047a29ec2fe26d4c4cb455a2
+0000160e5649667726a524fd00063a1182dd
+00006f369841072913c30e2869eb4cb5837a
+00005b241bf102247c583397235f554544ac
+000073993ba071c1a6ee491730c43c9c10b8
+000033d903db168deba92043d28c5d6e73d7
+0000417f79bd1841f84b39affad6497b036a
+000020103f8916ede3be626a0bfb08cc1178
+000017f36f1627376f5e5ee5a668652e320b
+000058a0a2c356495891104bc6f823330202
+000072ae76c35f01095f4cb54acc51ae6ea7
+00005ad012cd71659f3003cca0c12253ff6e
+00000030de5e1979df546a0ead205a3b505e
+000016b5c01e1c76dfc95e02cdc01c24d307
+0000061c24b13af4bfdc1d3d52150fba15cb
+000039ea5f936a72c8f50e9fed2c5892a21d
+000075413dd1449bcc7523d60f341f59fdcf
+00005a0f8e564f52342b1223c41b3017670e
+0000282e030044ef9d470f399bab6a34b4db
+0000162edd3e102f7a3c331f616033510f97
+00002b67dbed455419ad05f6507c2c80261b
+00006bc3171b343b8c8b20b8fff815681033
+000035186c18034c497b46c961263f351866
+00002df42a370ce094c6612d9fc905aecc5d
+0000121f2996604fcfb526c7fe2012488447
+0000320b83cd5dc6d177623a47c86d448f9f
+000077b9032d47ab5f076cf5964671d3e9cb
+00003bd497914d93dafa39fca1b61e194b9f
+00005574f7bc72108093548e66263ad5beb3
+000011ac2c301ece9c69054ede8911db6bdb
+000016eeadfe291a9cde382e875e6229d5ae
+0000573f1ffb0b2e5aad70cdf2ed1ea61138
+000061e62c952b67e2b22008c10e20c3771c
+00000a3d5541503d84711809191710a22ee6
+00001186f02e0058984438fcd55934a3366d
+00002b539aa6161a6a5e1232ee4100b04bd0
+00001ee65c146ec11a5511ef8bdd06f93459
+0000299c467e46c32a026805f7dc5217a269
+00001eb0a2052565bbec5fc8799627d5187c
+00003b74897e0304beca51b7601f753446d2
+0000014552772c3efeb4035b7cf911710911
+00007559c68d289d5311659f961f67b977bb
+0000027a5bc4431bbcee5509be1b1e0548f0
+0000302372a24474925e6afa6b4653619ef7
+00002ade2e4d6866425e57698e482775c540
+00001c1928b368175b23461be4864e3756b1
+000028ffee7a4d8228a755762dd71de4e8a0
+0000303db7e736da26f220f1550439d1ad6e
+00002ae01f2603f5e47c0d881d991cac26a5
+000052e5370575c4e39d3811d8415b33df78
+0000436c2cad20f5bcfb420f53220ab0f306
+00003aac421e6e81f3e940a68e58530016ef
+00002855cf9321b5197e32742a38394d76c7
+0000410ae954429973f65ac6036008fa5c92
+00002ffcdb1f31d60be93245bef80795e9f1
+0000155105027728f3f204906f1e28860b1c
+000024478bf264e5c2711f3eea1b25b842cd
+00005866a3c52580057a335203ab483dc60b
+0000338ba7ba124ef7ee2e9214082f469753
+0000710fc47d6178bbd333aae8a80543bd8c
+000059eb558157660e702fc214361ef4df59
+000029be87ec5722c6166e04680d40920df7
+00006129bdd64d1b4160347f3b001b98e002
+0000670e2ab21adc894006f5cb292c4e9baa
+00004d3dd9975956c5d70d0b228e35df69c6
+00005e2ff61120be33d661815f2b0eba5d4e
+000055e920e31b7465131f1d5ca43b0a4fe5
+00003d2f32ad69f191c90fb329702c0090c9
+000061bebc99357364980f8ecf345cb4796f
+0000087a566c735f9fb13393b3c05268b99a
+000050df6a8a61442e6f373d31e00c569af0
+00001edd57000412d7b76186a33b2a749311
+000077a3080873592d7a560cb48518c8700f
+00005ff5cc4a384eb685502037ca1d581030
+0000232a01283d4ddc723e006a99281a1d72
+00004abb63a644c914595e39d6f32abfb12a
+0000517d99081c30880905b136ca5356f2ee
+0000539f6c9f6b8bea2730b2314771ebb488
+0000423e1a9d5ca6625f42c28d54496713da
+0000695fd41769c552ce17b0c382284d5a95
+000043bad48907254c725cb787a93bc7a302
+00003c9f19ca631c969e6d5dfc170a72d28f
+000076abe1e203e22d7b41514ee651d90bfb
+0000254c00d2733ac0dd4ff771f524f427e3
+0000204534022e640ab80b9a828a00290027
+00000e097c860b3ee81d619efd0e380d2eb3
+00000b4e2a0d25d6c079145090fc43e31342
+00003c9ee5c354787d8965e1a57477d01abc
+00003f56149b2f5cfc7118ac6867262a6b3c
+000020b46a8224e7a74337afac381d2deb39
+00006fdbd17376cbf7505f15cb65003e2be0
+000035d6097e388f76f01d5f3fb33aa2d407
+00003755667b27a8fa143de081f1545a49b6
+00001288ba171a3aff105cadd2953d5390d5
+0000649391870033fc452fef0f47330a33ca
+00001df0383d1246d7fd58f0ec1176a27d2c
+000038e8743c70557a8f339ee98672cb581f
+000046bb5a8a2a5617c63d23497f3b0a07db
+000046f7b42b6daedc461c3e0785223f7536
+0000060321fc3d64f17d5a15126925651515
+00000d3f37636a07ce452f19da950fcbb9c4
+00002094c1421f4beb6824e8aeea4ee13712
+00004b748af32aa5ca2e2a95568500ef18dc
+00001c69564944c63e7a2495f8f052c54a9a
+000070efc92b5a837f1e0c462575727598d8
+00004e8988145ae3787c38618d3912e6703a
+00004b58693735d595404ee13ccb12d2fdcb
+00003408bb5309ff117f022a14800814c2e8
+0000650a4af3553b0351193256e42da4a88f
+0000700f27dc0e3a586e56de7e5856b5d59a
+00002b72fa590880a2872c47a1316da814a9
+00000da36a865cfba1ee2ae2f57709c77c57
+0000746b74465c11c35275d4f2b60e9e9d5f
+000008e771d15c111089139165b934875968
+00000f521f74478f654a2dbffc5b1cf63799
+000028f8a44027bd496f1d99d7923f163949
+00003eb5ad5d165948985a3403f16da45c33
+0000724d5b2675d24cb21c637b9c3e8ca050
+00004bad50e81e394a682327a2480bdfcb90
+000061240b3c430415ec27ea97d574ad51a9
+000072fdf8d872a3bfac68b97ac673a6f8b2
+000008e8b26f08ee0fb95b3b8eb60ba0413d
+00006354b5f717170d7a6c4f4d0337bd4b9c
+0000201947134a6749896852bafb3d21ee7e
+00003e106d1e05bbf0cd2c58244a230ac5de
+00003824925d62a2fe9125742be93de6d69b
+00003dfde0e1529b4a4d75d1a128056e1175
+00006515747e3b081f1b57e8ae00159c4645
+0000559a2a2e11a6a9871dbb41530d59a21d
+00001c76ed1e274d5ce20fb376ff2ca1ffe2
+000026be4a686020f89216544e766b2433dc
+00006b1b09192c1470aa67add2c233779481
+00004096e7e431e7df590a1a98a256ea1390
+0000721d39eb665db43d5be6d0ae13a53c87
+00005243677743d024f133ce5c2b1a38cdd2
+00001c4cf28a2b0c49933ed2292538e90e3e
+0000018817465459747f089e90262bc2b69f
+0000743a6f787644e3c554a7a0c772757f1b
+0000386f73ff6fc2242a31771d1c661c1a85
+000076caa4ed3027c97b32896f4f65275d3d
+000001d096d24fea919e6afdd17358531532
+00001c9e2f6346bab7585ed5f32448a93b43
+0000527e570b762c9bd760144d6d2483ed18
+000044d2c4b655d6fd185c0b68125677b93d
+00001da694762cd4a88011a68acb309f2d75
+000074a73db019d4ad9603862081033a1ec8
+00003041c3ed4e0484d00ebc676b3aba1b4e
+0000629442ab6b4d811e61d1af044631c5c4
+0000334462d72d21f42128049d5553f757a6
+00006c88ffd618093bfa446da9024dce2ade
+0000425f430043bd8d9340aa083647d4b013
+0000373078ad246e018611e18b5d49df63ff
+00002d4720b14236e8785883a5d00acdc9bb
+00002834723b3c8cd47e31d7a4501244cd36
+00006201ee9a403725685f7abb6b5775c1df
+00000044eebb6f50e12f1d2acef5376d90db
+00006eb349f4261386c2528ae9325f9f4f3b
+0000213977870eb6e42f1f6d125a3ec49803
+0000207ede330a918f397057886a2c8c7812
+000016c549a86927b4371e0e11e7642061bb
+00003f6893c1092f040155c743d45c9569ba
+0000492a3b925de932c506a350c83db844b8
+00005d3f3e1e44372e4b57e305ef2b3e807c
+0000098c9e07136796e45760910e0ce825f6
+00003f8c36374a566d1a4f9ce21b65589cb5
+00001f686e521d10709967d43452083eee0e
+00005ec10b934ac8d38e73e08d0739d28576
+00006cdc0cdf4142d74f684224600b1c17e1
+00006dc8feaa52c1bcb213be9a6a6f3d92ee
+000011ef4480451daefa48923eb23b00e7b7
+00001145a74523e814b167a7018031800d07
+000071d95a1143fd1da259ff683836120692
+00004e919c60264ce9976943132474b8f5e0
+000025bc608229fdaabe4ac35d70078cbfa3
+0000348f1e1c0f5a9fd81e15b5484b5251d5
+000042cde10924dfd1395a78ca8423be2555
+0000286648070da5ae6075df28d91226f649
+00004f1901b05f4c86116d442fcf50f06908
+00004ee6f83056e6ed5d0798780529635cae
+0000690794760c9a2d9644c13c337580b3e4
+0000399685b96380b3e72a9555a20ffbf2aa
+00005ecd9bfe1206f86a413ff9a323ae249a
+000001eb0f5e3c76309e461266e0493c73aa
+000027db3f01471ba1cd5811b6a1746eb9d1
+000035d879d000b2d62f0d33290453d34575
+00004e8d3b1022413fb824dff65e51686717
+00003072174a436898b46a567aff562b54b9
+000047949bc52a909e4153c3994149078acc
+000064cb9ad01c5ebc3e556d08166758cf8c
+00005150a978638cb1596209c6fe59b0a944
+00003082246143f4ab242642d41a3f62e4b0
+00003d24d637196aa9303abf69d63f2986ec
+00002ecd215a1050c98c1dc951b424665e7a
+000055864bca4856c2e53665346c0a017789
+000015e4c51402aeaa4b6ac19a452687a8e0
+00000b6b4eb710181d0211f3e10b262f029c
+00007713adb560df17fb145a920b18374dcb
+00000ecb95ef3d6933126516c4b658d5c73a
+00003d806d4332dc1a5f30fc27774cbbca6c
+00001ab5d70f222bd738264945f743109fb2
+00001b519b0b202594c61abaa6c665fd074e
+00006f4fe8600723e6c84d51f2f22b19166f
+00001a15c0cd1f829f3c163f6cd46ff821b9
+0000420556ec5142c3aa74fd363307b53d60
+00003d54964c0e419dc617fcb25f33c23469
+00006e5b01e114bda30223d60ea305996707
+0000653f8dcc028356a30bd3aa5a04e886da
+00000853380b4da70165751c31594e24fcb9
+000062a4ca8719f41b3e04c8c9b52ae85767
+000077f2366d3aafa10848f58177199f2b6a
+00004e8fd4a7295783794ea45ead10171194
+000048de3e541676edc83757b38f68cf7bae
+0000703c4e474be62ed5124d31cf3697ab54
+00003dbc027f743864ee07783f652801a5cf
+000061d6fa081541d1b17314fde13adf467b
+00003345da7f0fe1e1f52c1a0ce66cbd54a6
+000032e05e535bc69f151ec62c2034bb832f
+00006951782f005745915c7ab241065859bc
+000042a9612c579b40ee04be1b8d030ba05f
+0000237c7d4d6feabe155e2653995efda3ea
+0000175cd3516136b1ec2fd0d1cd66301ed5
+00001f3ad7f74e4b919354cee1c51431c747
+000077226eb072f1c5bd614717cc164c1cc6
+00000eb747c22d885ada75b245f21d136691
+000067bbcb2247c6580e12429c694a38c3e2
+000037e00e2d6491d11d3ea806091b146c7c
+00003e2a8d7d707857dd23e90f3835209a98
+000058e9a0671f8270463cbb772e3f44d6a6
+000070670e742d907bad43784cf632f85329
+00000457a42b13e0fe712c9ad00a18a505d2
+000055650e2a1eb186025219795309e32942
+00004f3bb3a4477ef6c067624c8470a0ca68
+00004e453a8a76e71e0b2d0e8385127089c5
+00003f1b82c938167c911aa740372332f198
+000002ffa80a41aad5fa737c83136c765c9a
+000006dd9fb62c94d9d913ea585628348176
+00002c62695e22649bec5317b7b3086eb030
+000030f76df54f4641245b3fce9c32971c73
+000004e5b23e6b44dc6d14543ef50c702d62
+000037debec134ca50432a5f9c0923c941af
+00003f25397941ad5cfc1fe84c735a4eebd4
+00003b1907d113e90a6207f6db95505d9ab9
+000000e444795e24382e64b466d21b5e35c9
+000046d9d8e1516de5fc0593bc805f2f398a
+000028e24baf17650ce51a61b10a2016f21f
+0000018fae0f6a3f0d932f5ee0a80e9bfccb
+00004407e18a68b8bbff126403c4413dd932
+0000394e9e9d0a7ee4cb23bfafd72c51ee0b
+0000136b7375083bcb060bfd3df5081fdfa7
+00001b5c41a571b4d96e184f56b94c11465b
+0000183bb6990740b55443d4a5dc01b55b73
+00006f8eb8925a1e59ab094e81ad27d817c5
+00005e3192553e8ef80376a7448e18879385
+0000041709d02befa3be5ad5c5f16b121fab
+000054d82606371db1ff333900612d6704a9
+00004cdb65bf148bf8244e80c0185c80ea6f
+00003bca9ee1724f6c2838e9b0c414eaf554
+000012599ace5e86608b5f0a7fd40c74654c
+00005a5c33b20ba5e224747e741427e3f97c
+000007a8fdf972d82ec814ee505573f361d7
+00003400e95e5e9f58df623faab85eeabdfd
+000018014c184e91e1aa122d3b4865d0e79b
+0000168673c01abb0f094828d2443feabce4
+0000127e2a2d1136b66c5545578242e7bf5e
+00003058ad8a4c085eee026950e560554877
+0000663f4e5e44ead9fd76bf628e5691e07a
+00004c6daf8a5e5b49033eafe0c628f1570a
+0000378edf271f0203520b3c23ad66da1495
+00006151733a5bb164593bbe52561702623b
+00004b8c412f29e4134c75057f290654d2ae
+0000047728440cd4f7511592754c25852cc7
+00004b947852135e7ed2274651391cd28c2e
+0000052c5e763a5023ee08e71c914b8f29f5
+000002f521ac39ed0ed752e06d903a852fe5
+00003fb951a35d3ddbc46fb7c0540c8cf25f
+0000160e53190a9ced82072c1d615e15b11d
+000046e648a321ed3db1735d01fb3189de44
+000004c09f780e59934349887a462a01d37b
+00001ae9b6506aec26bd10d37700451be0a0
+00002383ffd343b68baa2f8e091810d2ceed
+000030ecfaad50eb212635ee1c653c1024ce
+00004539e13f1d74225d0d24ce4b12dcb66e
+000009ab811812b54df10a3c5f445bcef06b
+00004d68b53132624ea93b2887ab38a37d09
+0000288cdb7600aedecd0755eba10aadc534
+00002928a1fa61ea24524f004dc6186dcd49
+0000393523cf27c8b2ae0a24079306c4ae8a
+00006e85e74b0cb2c2fe10a699b457ff40a2
+000059b8b99f3e9781036f4290dc1efd15dc
+00007233405a53d7c6404220f10943b140c4
+0000545df8b25385bfc716e5b6cc6b0b2e05
+000000bd03f966a1326a23762c2f6ee175ff
+0000126d42aa0e0e1f9656f8a5512a751685
+00000e141ae25d1c37b043ecca2a314f0820
+000065989e4b2cba5a7541c367f85fa5f5ba
+000049ab214c153aa8f23f9593aa36640fd0
+00001d61d8ee358cd34a69e985575dbd5bf3
+00007083fdcb50be1c2e384eda6e50be8893
+0000487f93f15b48dbe14d972a18067c4cc4
+00000c2965c03ca5d1ee70a40b04559068fc
+00001a52e3a1315ee8d155cca57e0deffbe3
+0000143d4b195f9cc8f60cdeb96d4cbd09ba
+00006ca5103314b7b5261d6487f21ddcfa7a
+0000140c4fcf3b02710b4b333bcc75967b0d
+000033acf6d75e1d91110dae20a35ff1c342
+0000035628904d4b7f8b0e0c8ff50854bf5d
+00004e3a3dcd4efaacfe4a478b2f64bf8223
+00002d3b05791246e6dd6f06ce9e2269b79f
+000061d7c4780c4b15b733b44b2231e47197
+000035545d8916eceecd0e98ecad6a9c8a01
+00002706052545fee58416293b152e7e3e24
+00006f2e261224edb80422ef1e495450439a
+00000cce80f0494b9b8447b6189159abdda8
+00005442280c46d9f8ce47fcbb91476d8253
+0000031bb25f1db0504b3daf5e494f1ab9a7
+0000686c77c65094309a21c1f2d457d570a2
+000069af8b631c9b2d0e6d2ff0be2a3b39a4
+000068ae92e8336c738328ad232d2ed680be
+000024018cd12c94107a077bbcc841bd9788
+00001dff0d030b149b8e5b88ff1f3c702d41
+00002d3a3ae85df051bb22ea1e2171af7fd0
+0000033f268a5e8cb1d21df5304d4d2d0692
+000045d04723641512f521e73c7a53720ff9
+00007384b8ec3d17e33d50b27ad160e052aa
+000041ef30ac6336cf7125b9c2a61451aeed
+0000534d8d273c5c4d9d000370fa49630041
+000049ca3bfd15d2daea05921e4459772283
+00004500fd2f11252d4335afec271eb1e895
+00000e9059026b5191714f7e671b253fe4fc
+000050501c8d1958273b2d81d56b3f1295cc
+000022763b661c2718f542129f211bf4e155
+00004c4f4549598bc527328514944172d9fd
+00006c9246ac193b2a9d5fbc9da27019d6e3
+000041c80dbb211a6d0548298a463fdb75c1
+000010457f3b35ba7ec66dfb3ea74a28d432
+00002b183e7b17b8d078125693a70f7d212f
+000017f8f4693bbf6a212e37a55d0d8f66c3
+00000fc6fd4d2fd992c42a9064e5665a6d18
+00001ff71479567b6a650f93c76520068af5
+00003d2e9e5410ef2f3d634e243a36d3361a
+00000fd7e06a507b5b936d95086852a783a9
+00003694c4d42baa5191340fe9e255334a18
+000031c661d302bbd5bf3cf6681935687a98
+00001ac1eecf269f6527063793471bf78beb
+0000041749701369da2d2d4665ac369a5d81
+00006a73a3777005584a07dab61436725e71
+00006211e0384b079b514271f93021fa20a6
+00005a7fe6b149104c11549607e2708cac1e
+00005aa503b2722f24ce17b2c1335e1493a3
+0000329b04201b90e1086c6098765c47e106
+000063e9b250065bf6fa6038c66319bd0110
+00002f18492334c1d06e37bbd7e45a4e2187
+00004d75091972f7031e43908c3769c157ec
+0000737ea37c2da7c5066964ebf25b2504c6
+000052dbed250ffffd8965e422447168867e
+00002b4ff375707d0a3a6401ed2b05d481f5
+0000283403ec394a32ee15c8edeb6cbe705f
+000020fa60ef1986b7f85e3aa57e2f33af92
+00004a2118b82fd9d48f66f3e108004278f2
+000018ade0952e3915586c5c1be63b5d1a9c
+00000990ec965dffd13d3f8cb2c206ea850a
+00000dc918ac39bae035238b90836489cae6
+000073777a757111ff9456811446358a350c
+00003ba3d1c85d93b55f673db099144b5fe8
+000076ad14831f9a97d0632424c5563bfcb9
+00004a8b13046b4bf86944d06b76608e2df1
+00006e8629cc129a7f3e02957fa50329f0cc
+0000411a63d15a1d28634d2a452e6c2a8ee6
+00007064d3a6393d2ddb31e5744b32943765
+000010ec9cb54d3208704e0557343cde37b1
+00001dbe0e063f69716322730e1c3f528855
+00004ae1c1c01eafcef65bbc9adb62bf1c86
+00003031f7d3111367c241b24ac542bde19b
+00006b95360e509460ca181be1e21e481135
+00003021ca3c04c06f850ddf917530174a46
+0000697076ac3e885c9c6ac7010f33fc7226
+0000002bb0596a9c5ebd5ce9db3770333648
+00004fda86092fd4316f00f357e42eb110de
+00007116108451a2379a32d21b01006e3354
+0000458a6a992584a6fb06ab54ed308d28a2
+00005fd9216666e45dbe77be864f01d93e1d
+000053e1c26c55e79bca298567356ed51ef1
+00001f35ef73333d7c475d9f45dd25b967e5
+0000235e8b744813856c3fafc89d0be5970b
+00000ae609a24cb2b31656fb3a6a6df3948e
+00006de47ebb0e297d735b444ec24afbcc65
+00005f93676614673dd51e78f08804bd5fda
+000026e4cc9d1ba430fa3c019a91130b47ac
+00004e2d6f8472d4e78e3bb3066b1699456e
+00006ab81ecd28b149853b03418a66735c0e
+00005899d9c4121634e52058f18b75465f9b
+000020be06f2408c749714609c7a3757e5fb
+00001791d40e6cc11ce96b2ed48b1471efbe
+0000194625f2409e4dd528c39c787496424d
+00006e8512c21518ef5f4b2539246a063d4c
+0000468af92455df176d3c646ebd1f1b8bdc
+00005c25203f3890fc7a4a89f6e06bc64770
+00001d059f8c3dc00baf19c2bfca3e14f847
+000058f288ec674f035e68a3d1f413e45101
+000036dcb7d8616232de33c5cc0e1457d29c
+0000050db26b76d6f50254390bcb671a9042
+00006165615313c7ce033aeb52e02175e579
+00003fa72cbf0db1d7302dde44f36224849c
+00004a8c41941e0d50e420f3bc1a2ad07ead
+00004648735a3e1f002164cf1e7204d224ed
+0000749a6b966989374a2a8b128e21c39901
+0000414db56809f522b946f977a43b148392
+0000235718fe302bfd561167115d2562586f
+0000092c34f75feeb0055031ae3259c449d0
+00000b827ed1475cde065630dd94624e6ab4
+00003b765a5f0eed911a115a2d2663b44b80
+00006aedcc2864232cbe62b6c6973b20c99f
+0000758c86b876a20eb1760835a928a75ad8
+00004bcc31a3753563f517a085df1c67d444
+0000666781e44668b5e7171c5ddc55715b2f
+00000ddd5bb30bda1ec90ca66749746a12a6
+00001cc0971f75f964df0f0f52ff536a980c
+000055bf830d318c09e61ef26c673ec8b2a0
+000038293b0611189d8b47bb4723733e28a5
+00002bf3534800f09a3c402e30734eb383ae
+00000f7479bc69e2f90a50db583730a2cdc6
+0000704250760bf4de1a0459dfba65e23d2d
+000057d79a7f5411302222c2addb07b36ef5
+00000976ba727356a2cc72bf210301825a2f
+00007437f8a6543a33ed0c405a1d1a25196e
+000073dce76728d7c8ed4c85861269d47c97
+000023ea28b3032b488a06e830fa3f9fd5e9
+000069c3282f6365c26827d7e2c821b045a5
+000005b7fd395fa733334c35cc3645477174
+000070944258692073ce435693334c969891
+00003257b4775538ec7b62411f5d4695bf67
+00001d4ceaaf2cc1948d015837b00f0c5151
+000012c9f61c73f43c882a50971537792610
+00003517b670774f05ae2d57dd5826e1c452
+00006c3f0a77664688836b0b16eb47876d44
+0000658636b715b75fe701580b4656745e64
+00006e715194422eb98b45cb8cd11977feb5
+00001ea017c121c35aa216fb02137114f648
+00003bea2e0538c28bae743f7691055d6e87
+0000503981b137987c0a698b0cd05f397d26
+00000d6671861c056a6f5927d2d263959bde
+00002547ec9b1f48a178739000801cdac554
+000031c603436b9699b273d35f0d17ae7956
+00005704050b24bcf01303b2ab9941e4aaef
+000017376a4e2ab364a146995b95024d1a2e
+00004fa8b54a5d9c89c346f734a23c8c24b0
+00002c1341df06431a954a9ade2a5175787d
+00002a6d29885891342e3d83ed806dbfd0ef
+00001b7752fe17fcf9ea0a1b33e10f2cf145
+00000d23cd5338497d701faae36c668cf8d0
+00002ba118543908e5e131b0c38d6e441808
+00002499e9e635ea965763b2e5021a086be4
+0000435c6c4d5a0f40a1080c56aa0be752d7
+00003350603e54edbd452ce80ccb41f15dcf
+0001103e5aaa46ffb5fb2e85de793b5d1f9c
+000000000000000000000000000000010003
+0001285b6541571c758871f08b81208c669a
+000000000000000000000000000000010023
+0001633b6cc52b6bcaa62b063c9c0ca29bf3
+000000000000000000000000000000010013
+0001242e300a47e6c34702d24bd054ec3a1c
+020000000000000000000000000000000002
+020100000000000000000000000000000001
+ff0000000000000000000000000000000000
