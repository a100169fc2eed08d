# Layout digest of the release 1.3 speed grade's routed database (6_final.def and 6_final.gds) and abstract (arboga_iwf.lef) of a clean rebuild of commit 994ea06
# Written by scripts/layout_digest.py, which also checks a database against it.
# GDS read with KLayout 0.30.12.
# Generated file. Command, after make fast-gds fast-views in a clean clone of 994ea06: scripts/layout_digest.py --def build/arboga_iwf_fast/layout/6_final.def --gds build/arboga_iwf_fast/layout/6_final.gds --lef build/arboga_iwf_fast/views/arboga_iwf.lef --write eco/release-1.3.digest
design arboga_iwf
units 1000
die 0 0 279180 186840
rows 2307 49d1f8137ecc1006
instances 786041 aac7ac8c4ad71a61
tile 20
master AND2x2_ASAP7_75t_L 414 c8193b87df9742d4
master AND2x2_ASAP7_75t_R 820 a493a1a793f6738a
master AND2x4_ASAP7_75t_L 84 f67c0e508056bcac
master AND2x4_ASAP7_75t_R 18 0a4f64e7e6da1b21
master AND2x6_ASAP7_75t_L 7 f9ced23c934eb567
master AND3x1_ASAP7_75t_L 272 dbf70dbd23fd47ab
master AND3x1_ASAP7_75t_R 500 ef4851a35b93fc47
master AND3x2_ASAP7_75t_L 179 03a69a0805f8bf2a
master AND3x2_ASAP7_75t_R 6 bdda28349c6d856d
master AND3x4_ASAP7_75t_L 17 76af911f1efa3621
master AND4x1_ASAP7_75t_L 285 d8c41ea8915f8e35
master AND4x1_ASAP7_75t_R 138 2f9f46544ebfc269
master AND4x2_ASAP7_75t_L 137 dde0fc1cc6ed9e99
master AND4x2_ASAP7_75t_R 2 7672723c33ff48ee
master AND5x1_ASAP7_75t_L 483 9b13abec4f79fc83
master AND5x1_ASAP7_75t_R 285 9a8eee86735be1e8
master AND5x2_ASAP7_75t_L 7 6d573c5a3ff7fe84
master AO21x1_ASAP7_75t_L 201 0ee6bec315175f8e
master AO21x1_ASAP7_75t_R 270 44383629ed24bb51
master AO21x2_ASAP7_75t_L 115 e302ee9280dbb076
master AO21x2_ASAP7_75t_R 22 719bb4459765104e
master AO221x1_ASAP7_75t_L 262 0a9bcc44361cdbaf
master AO221x1_ASAP7_75t_R 223 53554100c29a1092
master AO221x2_ASAP7_75t_L 51 40e603e0268a556a
master AO221x2_ASAP7_75t_R 12 3786db20b0cc7169
master AO222x2_ASAP7_75t_L 108 4df576544c451a7c
master AO222x2_ASAP7_75t_R 564 6f81b7179b7efc78
master AO22x1_ASAP7_75t_L 123 e2d8f982bac44ad4
master AO22x1_ASAP7_75t_R 138 937d226af2516006
master AO22x2_ASAP7_75t_L 134 11d761240939d7a8
master AO22x2_ASAP7_75t_R 6 5b92c9204d42c9bf
master AO31x2_ASAP7_75t_L 8 03cc735081b8eff4
master AO32x1_ASAP7_75t_L 680 7efbe884f309bb44
master AO32x1_ASAP7_75t_R 2027 87c4c9e459dacf5c
master AO32x2_ASAP7_75t_L 227 cd7fc03c661508d9
master AO32x2_ASAP7_75t_R 51 52bb9793cb600d39
master AO331x1_ASAP7_75t_L 40 12f638af57a16c30
master AO331x1_ASAP7_75t_R 13 c330b7747834d1b6
master AO331x2_ASAP7_75t_L 13 e98cfb6b63df1a96
master AO332x1_ASAP7_75t_L 301 d788370a80613c6e
master AO332x1_ASAP7_75t_R 983 913e3a0e89af6a82
master AO332x2_ASAP7_75t_L 42 35a8527cdd1e230c
master AO332x2_ASAP7_75t_R 11 be4f6748f9b9eb06
master AO33x2_ASAP7_75t_L 23 9a106ff7afb3a04c
master AO33x2_ASAP7_75t_R 31 025f8b45cceb925d
master AOI211x1_ASAP7_75t_L 7 3241ad9310c05378
master AOI211x1_ASAP7_75t_R 10 eb31cf7d0760966e
master AOI21x1_ASAP7_75t_L 46 aa9c72b0c638ce63
master AOI21x1_ASAP7_75t_R 7 9b81e52ece12ddc8
master AOI221x1_ASAP7_75t_L 11 4f3084064f8a638f
master AOI221x1_ASAP7_75t_R 2 1170cd9d1ed74b89
master AOI22x1_ASAP7_75t_L 116 4b63d15403871e9e
master AOI22x1_ASAP7_75t_R 8 83ffc31e6a599e9a
master BUFx10_ASAP7_75t_L 7 339080b0d2edfa63
master BUFx10_ASAP7_75t_R 15 2fb6ead5c2fb5a37
master BUFx12_ASAP7_75t_L 489 cad664052d0a5d24
master BUFx12_ASAP7_75t_R 3 47c5189788712add
master BUFx12_ASAP7_75t_SL 15 f917d02046cff881
master BUFx12f_ASAP7_75t_L 2 5ed9e1d1b0c7d7c7
master BUFx12f_ASAP7_75t_R 3 98854ecb4762c945
master BUFx16f_ASAP7_75t_L 4 ae6445d10977e47f
master BUFx2_ASAP7_75t_L 401 b44a07f1bc1d9908
master BUFx2_ASAP7_75t_R 4920 063ddb8d8284a5e2
master BUFx3_ASAP7_75t_L 467 abfa5ee62787f51a
master BUFx3_ASAP7_75t_R 402 d7f25a9a6ef9fe6a
master BUFx4_ASAP7_75t_L 42 b0a3f680a6c5066c
master BUFx4_ASAP7_75t_R 3154 78f79657a1e13a94
master BUFx4f_ASAP7_75t_L 57 8f8a94f998f8fba7
master BUFx4f_ASAP7_75t_R 13 3d751517f72bc1e1
master BUFx5_ASAP7_75t_L 98 d761fcdf3ed64b2c
master BUFx5_ASAP7_75t_R 34 f925d6ae4bc2c8c9
master BUFx6f_ASAP7_75t_L 158 7ce6b1530484416d
master BUFx6f_ASAP7_75t_R 62 677e6d89b57810ea
master BUFx8_ASAP7_75t_L 16 b37aa9018a038994
master BUFx8_ASAP7_75t_R 64 20fbfe6a0144feed
master CKINVDCx20_ASAP7_75t_L 4 ec5776d1bf3f63f6
master CKINVDCx20_ASAP7_75t_R 1 4e39f2a884ecf851
master DFFHQNx2_ASAP7_75t_L 100 ae7f7b740ae23e30
master FAx1_ASAP7_75t_L 93 39c0ab0ee65ded9a
master FAx1_ASAP7_75t_R 62 f36795fd6d28d155
master FILLER_ASAP7_75t_L 152253 16a3db73b2868f2d
master FILLER_ASAP7_75t_R 559968 8b31d6a9e0dcf9a1
master FILLER_ASAP7_75t_SL 118 232056ff773593a2
master FILLERxp5_ASAP7_75t_L 5815 65ca456fe4834a33
master FILLERxp5_ASAP7_75t_R 10833 1634f3c5c21d6c40
master FILLERxp5_ASAP7_75t_SL 6 3ac3eee599745c93
master ICGx1_ASAP7_75t_L 2 dac0b4b5ab0518f4
master ICGx2_ASAP7_75t_L 42 85439e72935bbb61
master ICGx3_ASAP7_75t_L 18 e142026a07de5b32
master ICGx4_ASAP7_75t_L 7 265f1627c4f2104f
master ICGx4_ASAP7_75t_R 1 73d7791c21bbacdb
master ICGx5_ASAP7_75t_L 1 d54581725bb2fed2
master ICGx5_ASAP7_75t_R 3 ee87abd9b22501ef
master INVx11_ASAP7_75t_L 6 c473c1fb98879c20
master INVx11_ASAP7_75t_R 10 cba72c3a5bf0d577
master INVx13_ASAP7_75t_L 2 394521b483c8fb2d
master INVx13_ASAP7_75t_R 1 2ebeb94296b3b38f
master INVx1_ASAP7_75t_L 1399 aad4cbe4d4a0387d
master INVx1_ASAP7_75t_R 5427 fbec9b55c459dc51
master INVx2_ASAP7_75t_L 621 ee3e3a77039e1662
master INVx2_ASAP7_75t_R 563 054b95bcc7524852
master INVx3_ASAP7_75t_L 226 7635acf9f239ea8b
master INVx3_ASAP7_75t_R 241 1663e6b837b69bfb
master INVx4_ASAP7_75t_L 147 ef15cc01fa2b6a53
master INVx4_ASAP7_75t_R 126 3eafb45f5e5f1204
master INVx5_ASAP7_75t_L 41 ee208b4f934daa67
master INVx5_ASAP7_75t_R 52 6745823a3ac95beb
master INVx6_ASAP7_75t_L 75 946265a2881c76b8
master INVx6_ASAP7_75t_R 22 a18b9f40b80fdaa6
master INVx8_ASAP7_75t_L 27 239418ad2fded8b6
master INVx8_ASAP7_75t_R 19 cfc195be1f057079
master MAJx2_ASAP7_75t_L 6 d98b387bc83b2dc3
master NAND2x1_ASAP7_75t_L 149 1af9abb5b4f087a3
master NAND2x1_ASAP7_75t_R 47 887a343d1c54c282
master NAND2x2_ASAP7_75t_L 122 e3376f389d9aa8b9
master NAND2x2_ASAP7_75t_R 3 dc23a43f529e346b
master NAND3x1_ASAP7_75t_L 28 6b84420b857f409c
master NAND3x2_ASAP7_75t_L 1 9968dcab313ab8b7
master NOR2x1_ASAP7_75t_L 100 9fc51beb20285d22
master NOR2x1_ASAP7_75t_R 153 0ad8ec1d3c4b37ee
master NOR2x2_ASAP7_75t_L 113 c400a2b057e20111
master NOR2x2_ASAP7_75t_R 2 e8833c12838fe8cd
master NOR3x1_ASAP7_75t_L 11 0d5907a339dfe273
master NOR3x2_ASAP7_75t_L 1 f1ab9aadbe3fcfc2
master OA211x2_ASAP7_75t_L 105 8966d0ce27ee7d21
master OA211x2_ASAP7_75t_R 159 a22a14885689a345
master OA21x2_ASAP7_75t_L 132 3b14f98e68d558e9
master OA21x2_ASAP7_75t_R 316 55d36b6213a7228c
master OA221x2_ASAP7_75t_L 1 a5f15b674538bfb3
master OA221x2_ASAP7_75t_R 1 c495d5c68af26b82
master OA222x2_ASAP7_75t_L 210 3a5b74abe2e9fb91
master OA222x2_ASAP7_75t_R 989 2ea5fb519f3b1137
master OA22x2_ASAP7_75t_L 115 45823dd1a73a0c69
master OA22x2_ASAP7_75t_R 255 a207aca11326a089
master OA331x1_ASAP7_75t_L 105 9f1365e747edf261
master OA331x1_ASAP7_75t_R 63 494e95388e9712aa
master OA331x2_ASAP7_75t_L 3 c4b1460224cefe52
master OA331x2_ASAP7_75t_R 1 fda7f93566d83b6c
master OA332x1_ASAP7_75t_L 747 7f49641dddab49ad
master OA332x1_ASAP7_75t_R 2580 421d598daeb2b5bd
master OA332x2_ASAP7_75t_L 7 3b5ff83f1bb67404
master OA332x2_ASAP7_75t_R 4 c93d15c82deff4e5
master OA33x2_ASAP7_75t_L 19 b9c6ac6bc6abe9b8
master OA33x2_ASAP7_75t_R 14 d78fd13d96d81b01
master OAI21x1_ASAP7_75t_L 37 a129bab8e2d63f1c
master OAI21x1_ASAP7_75t_R 11 e1d06e1448e26cf9
master OAI22x1_ASAP7_75t_L 59 59c2d7488e794745
master OAI22x1_ASAP7_75t_R 33 a4eecfa6351bda47
master OR2x2_ASAP7_75t_L 260 185f9f89fe9f1011
master OR2x2_ASAP7_75t_R 142 ad41974fa4a52c66
master OR2x4_ASAP7_75t_L 15 7c0fbf8347423e81
master OR2x4_ASAP7_75t_R 4 8526a7ec324cd0c9
master OR2x6_ASAP7_75t_L 44 6a61b6b75ad9db7d
master OR3x1_ASAP7_75t_L 208 8d74be17319b9145
master OR3x1_ASAP7_75t_R 35 553e407e94f192b0
master OR3x2_ASAP7_75t_L 94 9d197ef13bed4a32
master OR3x2_ASAP7_75t_R 6 f729a83c1e222aaa
master OR3x4_ASAP7_75t_L 1 f707292fff200b8d
master OR4x1_ASAP7_75t_L 180 7ac55a2e78e756e4
master OR4x1_ASAP7_75t_R 158 576036b7be329ed7
master OR4x2_ASAP7_75t_L 97 cc01a626535fffe4
master OR4x2_ASAP7_75t_R 1 68501c5b10f65462
master OR5x1_ASAP7_75t_L 108 3dca2ea1e1441ecd
master OR5x1_ASAP7_75t_R 29 580fb8d9cc6361bc
master OR5x2_ASAP7_75t_L 30 03b6e3f739b50bae
master OR5x2_ASAP7_75t_R 1 dc40623c4181ca28
master SDFHx1_ASAP7_75t_L 4775 b69c4307c25cd5c0
master SDFHx1_ASAP7_75t_R 3782 3c06fbe42b9e4539
master SDFHx2_ASAP7_75t_L 331 dfa59121eeb09ffc
master SDFHx2_ASAP7_75t_R 515 4b49c0307bf658ee
master SDFHx3_ASAP7_75t_L 14 3fe820c7bb9e41c1
master SDFHx3_ASAP7_75t_R 42 86cc2e8cc351e921
master SDFHx4_ASAP7_75t_L 286 e712d4a83d44ee63
master SDFHx4_ASAP7_75t_R 61 ee9cd65de253c372
master TAPCELL_ASAP7_75t_R 6324 c1267afee13730ef
master TIEHIx1_ASAP7_75t_L 515 ff1cb0c2c5373671
master TIELOx1_ASAP7_75t_L 62 83719d52483fe48f
master XNOR2x1_ASAP7_75t_L 221 9dd34039f15672b9
master XNOR2x1_ASAP7_75t_R 25 2a2f07f2d35457bb
master XNOR2x2_ASAP7_75t_L 95 961eeda6fcb5641a
master XNOR2x2_ASAP7_75t_R 76 0cb27a5584bc3163
master XOR2x1_ASAP7_75t_L 454 71b0fda1f68c6af3
master XOR2x1_ASAP7_75t_R 13 0988e71b21ab110a
master XOR2x2_ASAP7_75t_L 733 14c3d9ff2ebdec2d
master XOR2x2_ASAP7_75t_R 284 f55b37dfc88238a4
master fakeram_256x128 12 944793b6329ee3a9
master fakeregfile_64x64 8 b6e8709bb1328306
at 0 0 12193 2dc86423c9d8ff40
at 20 0 13099 f81299be921f505a
at 40 0 11880 d15e5b46a522284d
at 60 0 10052 5c629e70ce93e649
at 80 0 6379 451a4e7415e885e4
at 100 0 3225 f731844e5fa05898
at 120 0 7177 2958cce4472f4853
at 140 0 8445 d836a310ac9d5dc8
at 160 0 8756 752182393fdb5e47
at 180 0 10010 026f88bbef3724aa
at 200 0 12713 900571766713d426
at 220 0 12826 5a1129e283188fdc
at 240 0 12064 791f3ea4640f3a9f
at 260 0 11785 58bbed23e7dbdf0f
at 0 20 12577 88a721e44953c5ff
at 20 20 12186 3c204b240e7f5cb8
at 40 20 8563 312fa4d32183325f
at 60 20 8363 a5c46fe202762adf
at 80 20 4775 6ef3066e1827c25b
at 100 20 1383 715d72d0dfaa6d8e
at 120 20 5235 1b5ba04a52ca55e1
at 140 20 7139 83383592312808a2
at 160 20 8442 3e1b003b07f6ed9c
at 180 20 8125 b71b2662ddaea69f
at 200 20 12555 d9a564ed7fa05fec
at 220 20 12511 95a568b4fcd60e2b
at 240 20 9640 c7467fb40d64d49e
at 260 20 12355 e7e7004526aef464
at 0 40 12474 332c59c0f544502c
at 20 40 6659 d6aa3db53f2733d6
at 40 40 8007 4cdd498c3903acb2
at 60 40 7826 7ae1bf1692a6e4de
at 80 40 5360 f6109f82644d9062
at 100 40 1529 c25ef396a950693f
at 120 40 6097 cbafa6cfc0666e00
at 140 40 6935 099524345b781e32
at 160 40 8132 b0088dc8afa407d0
at 180 40 8019 2e8afe501a74c34e
at 200 40 7836 1d1ced6d6fdfb9fe
at 220 40 9160 22dcece9fb7c8954
at 240 40 9104 8126dd40e7330075
at 260 40 12277 eff4a7eb44e50d1a
at 0 60 12029 41b4911fa1def09c
at 20 60 9668 2f702df24fb148f3
at 40 60 8387 129c46432b9526d0
at 60 60 8998 34bc3e8ff9cd9d38
at 80 60 9558 457bf91b3fbf64c8
at 100 60 5914 47107c35f500c09c
at 120 60 6930 c653eae2c9158de1
at 140 60 8561 9524847960f580f0
at 160 60 7981 383823da263d455d
at 180 60 7903 90b050ed99a82a29
at 200 60 7438 188564e2c60fdaf6
at 220 60 7758 408b42e6e4971c3a
at 240 60 8783 f77b0eb5b7a56018
at 260 60 12294 3e869e8a879cecfe
at 0 80 12193 04ee4f1af1c66d71
at 20 80 13401 b35eb17b96d3e25d
at 40 80 13219 07b420645445538b
at 60 80 12933 630e26f1be43b49b
at 80 80 12817 6e65eaf4dbee482b
at 100 80 10772 c8deddd1568cdf70
at 120 80 9874 31b5a88ae74842e5
at 140 80 8951 c5ed046c1f17d718
at 160 80 9254 d6c743f97ea9b59e
at 180 80 7577 415becb8bf0e5c9f
at 200 80 10292 59a07a0776413174
at 220 80 8782 abde6d3d89e25271
at 240 80 10491 1ad6d7996c2ac631
at 260 80 12300 707b6cceed6a026d
at 0 100 971 d98c5cc50fef789a
at 20 100 7092 6c186e45be74299c
at 40 100 169 300ba728e73c012a
at 60 100 7593 50e1eda93cbbdc04
at 80 100 144 df5f11c493f3be67
at 100 100 4110 a924b88e7bb5aee5
at 120 100 3699 a01d8ad0fcfd0694
at 140 100 133 b232822bc046349a
at 160 100 7521 4b8ceb8168ab11ec
at 180 100 232 a4870785e56f90b0
at 200 100 125 2404883f2864ddda
at 220 100 119 fb5c4c7eb0e77b43
at 240 100 190 b708b3e796b37634
at 260 100 161 1d5f849ef47605a4
at 0 120 814 6ab20fc552708558
at 20 120 7181 180039e47ab5c8cd
at 60 120 7868 be3f59063df35a10
at 100 120 4183 5fd8c83cfa0e1326
at 120 120 3696 10f2e7c11400afd4
at 160 120 7822 acbbe29c1b1be5a0
at 0 140 814 114bfc52a2b86e9f
at 20 140 7196 0e02ffe349590d30
at 60 140 8010 ac9d9d6ff53b01b7
at 100 140 4292 484a89308251fe54
at 120 140 3718 f21ff659babb876c
at 160 140 8010 6935300421a1dce2
at 0 160 814 055f6145e60a1f46
at 20 160 7252 a6b443a7bfaa2ec0
at 60 160 8010 4da1db765ab6861a
at 100 160 4292 5660a32ecc2a54ad
at 120 160 3718 0a2768df0c4c2a2d
at 160 160 8010 8ffa23ce5d4aa1ea
at 0 180 231 1b2a84a30fd1b832
at 20 180 2058 da2f995cd3faa99b
at 60 180 2289 71786846b08c1435
at 100 180 1218 d0971428408fc987
at 120 180 1071 394077968c26dd3b
at 160 180 2289 7987d40f8ea5163b
gds top arboga_iwf
gds dbu 0.00025
layer 1/0 well 786052 b919a2cf1d3a16b9
layer 1/251 well.PIN 779697 1ff94d024ddcf144
layer 2/0 fin 7865190 0f7356a9a4f6ef4a
layer 3/251 P_SUB.PIN 779697 652e267d3d86b7c3
layer 7/0 GATE 2009618 dfaf6ccb87071b51
layer 10/0 GCut 2433384 33e9bc1a15dc7bf7
layer 11/0 Active 216143 9710601c42fb7dff
layer 12/0 Nselect 786519 70a64158540bffbb
layer 13/0 Pselect 786519 60fe19b42e5cc82e
layer 16/0 LIG 1925872 2c06115091c1d30d
layer 17/0 LISD 820576 35e14673c19eb748
layer 18/0 V0 3272573 d4acddffc4e04cf0
layer 19/0 M1 2220406 08a078a1773429f1
layer 19/251 M1.PIN 1758064 84b520c65869f06c
layer 20/0 M2 768639 e4ff36812470a5ee
layer 20/251 M2.PIN 27080 9839b691637b880a
layer 21/0 V1 3341453 4ce444bb538ad051
layer 25/0 V2 352660 1c6db39ecce9115c
layer 30/0 M3 652821 50794aff1789837f
layer 31/0 31/0 3 55fb7b849527da59
layer 32/0 32/0 4 8e14ba0f79f52d39
layer 35/0 V3 181629 66e94a9daf8656d0
layer 40/0 M4 376552 a2a55708559c0414
layer 40/2 M4.LABEL 534 aa48c83bc32662f6
layer 40/251 M4.PIN 534 5ae10ec4529da521
layer 45/0 V4 214272 c378e82b9989d071
layer 50/0 M5 267029 292e99699987b52c
layer 50/2 M5.LABEL 120 72ce4a2b4ad6adad
layer 50/251 M5.PIN 120 a4dc10e586894af6
layer 55/0 V5 79410 4a48f4dcfc7b65b3
layer 60/0 M6 174918 98beee4d0426b889
layer 60/2 M6.LABEL 512 ae2a8fea60ac1577
layer 60/251 M6.PIN 512 6755ae79f73d78c6
layer 65/0 V6 333395 ab98676d9e204194
layer 70/0 M7 262792 66678b42b3a16358
layer 75/0 V7 951899 4e704132afb9fc81
layer 80/0 M8 240735 32f3868daa1fa59c
layer 85/0 V8 1306800 7e92a814ed36743e
layer 88/0 SDT 871055 429423e0c4bcb089
layer 90/0 M9 82665 3c3dbd4b1741a84a
layer 90/2 M9.LABEL 2 3fd1b73aea5efd3c
layer 90/251 M9.PIN 495 20813fc68f5304c0
layer 97/0 SLVT 139 a6176cf6ebc2b427
layer 98/0 LVT 177637 e7d357223de640b4
layer 100/0 BOUNDARY 786052 08b0d731264ff622
layer 235/0 DIEAREA 1 00e7a37de7db7869
abstract macro arboga_iwf
abstract size 279.18 BY 186.84
abstract head 13 7fed4bfb5351016d
abstract pins 1168 d96330fb3fc0c959
abstract obs LVTN 1 b975e54e2e98c414
abstract obs LVTP 1 b975e54e2e98c414
abstract obs M1 1 b975e54e2e98c414
abstract obs M2 1 b975e54e2e98c414
abstract obs M3 1 b975e54e2e98c414
abstract obs M4 1 b975e54e2e98c414
abstract obs M5 1 b975e54e2e98c414
abstract obs M6 1 b975e54e2e98c414
abstract obs M7 1454 d882c5dec55154b3
abstract obs M8 1 b975e54e2e98c414
abstract obs M9 495 fa17cff4341c02e9
abstract obs RVTN 1 b975e54e2e98c414
abstract obs RVTP 1 b975e54e2e98c414
abstract obs SLVTN 1 b975e54e2e98c414
abstract obs SLVTP 1 b975e54e2e98c414
