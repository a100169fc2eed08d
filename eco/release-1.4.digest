# Layout digest of the release 1.4 strap move's routed database (8_grid.def and 8_grid.gds) and abstract (arboga_iwf.lef) of a clean rebuild of commit 27eea3f, the abstract written with the views stage of commit 970bbba
# Written by scripts/layout_digest.py, which also checks a database against it.
# GDS read with KLayout 0.30.12.
# Generated file. Command, after make grid and the abstract of the views stage (VIEW_M7_OBSTRUCTION=tracks) in a clean clone: scripts/layout_digest.py --def build/arboga_iwf_grid/layout/8_grid.def --gds build/arboga_iwf_grid/layout/8_grid.gds --lef build/arboga_iwf_grid/views/arboga_iwf.lef --write eco/release-1.4.digest
design arboga_iwf
units 1000
die 0 0 279180 186840
rows 2307 49d1f8137ecc1006
instances 789330 d9af4152a6a62647
tile 20
master AND2x2_ASAP7_75t_L 131 6c209336cd43aaa9
master AND2x2_ASAP7_75t_R 1001 3400064d22d2c4b3
master AND2x2_ASAP7_75t_SL 251 3423185c8895bd4a
master AND2x4_ASAP7_75t_L 6 acb55445bb543199
master AND2x4_ASAP7_75t_R 22 2efb338886520e6b
master AND2x4_ASAP7_75t_SL 13 ae5bca812ab0cfa6
master AND2x6_ASAP7_75t_L 2 db2943c948ae296e
master AND2x6_ASAP7_75t_R 3 d67b99095dcb70a3
master AND2x6_ASAP7_75t_SL 9 e9bc8c980dc9dc1b
master AND3x1_ASAP7_75t_L 100 17403e4e2b58496d
master AND3x1_ASAP7_75t_R 561 337752b15963d637
master AND3x1_ASAP7_75t_SL 121 059ef5cb1b1fb760
master AND3x2_ASAP7_75t_L 3 c4750af4115b9eae
master AND3x2_ASAP7_75t_R 1 06c72526d8a89ff1
master AND3x2_ASAP7_75t_SL 42 ad06b5ded21a0048
master AND3x4_ASAP7_75t_L 1 57da2c7489e42269
master AND3x4_ASAP7_75t_R 1 307b1cc172a7c466
master AND4x1_ASAP7_75t_L 82 3d16b12d34319021
master AND4x1_ASAP7_75t_R 203 9c3740438ddbbd1b
master AND4x1_ASAP7_75t_SL 128 1aa582ab4f8d2353
master AND4x2_ASAP7_75t_L 3 f8b7a79bbc6376cc
master AND4x2_ASAP7_75t_R 7 55ca09d5f1be4b9c
master AND4x2_ASAP7_75t_SL 33 04fe1e26942c35eb
master AND5x1_ASAP7_75t_L 266 cf22537a711cd08c
master AND5x1_ASAP7_75t_R 338 9d1002dd39af5c23
master AND5x1_ASAP7_75t_SL 274 4c70ba7ff8f4572b
master AND5x2_ASAP7_75t_L 2 1b44daedfb748325
master AND5x2_ASAP7_75t_R 4 f1c86ae80be7473c
master AND5x2_ASAP7_75t_SL 4 e8a08cac0cb77711
master AO21x1_ASAP7_75t_L 125 ddf78b4435b9c68c
master AO21x1_ASAP7_75t_R 210 3d6690b1bd13b341
master AO21x1_ASAP7_75t_SL 137 092b4f5256ba2aea
master AO21x2_ASAP7_75t_L 5 3311acf3a3941bdc
master AO21x2_ASAP7_75t_R 15 83510d691d0ab4ac
master AO21x2_ASAP7_75t_SL 65 995bdfd1ceac6593
master AO221x1_ASAP7_75t_L 70 1e4ad73922c80dcc
master AO221x1_ASAP7_75t_R 257 26adeeef20bec23d
master AO221x1_ASAP7_75t_SL 129 caddef6d324b5178
master AO221x2_ASAP7_75t_L 2 153fde787454e507
master AO221x2_ASAP7_75t_R 27 d441698796d12298
master AO221x2_ASAP7_75t_SL 24 cad16b0683b33481
master AO222x2_ASAP7_75t_L 16 cc9ffb9bef439241
master AO222x2_ASAP7_75t_R 763 89e24f128f9a3358
master AO222x2_ASAP7_75t_SL 30 57f85289aae4a002
master AO22x1_ASAP7_75t_L 2 30703dbb18fca5de
master AO22x1_ASAP7_75t_R 91 f4bff094b34455c2
master AO22x1_ASAP7_75t_SL 3 c2f1d46460968766
master AO22x2_ASAP7_75t_L 3 7b827d6101599c47
master AO22x2_ASAP7_75t_SL 9 62cb644992de6df6
master AO31x2_ASAP7_75t_R 2 6680e242de57c71e
master AO31x2_ASAP7_75t_SL 1 2e200440bda7d786
master AO32x1_ASAP7_75t_L 317 3041dac79b5aef45
master AO32x1_ASAP7_75t_R 2306 112724b8a87e808d
master AO32x1_ASAP7_75t_SL 386 1cad44ee1578f4a9
master AO32x2_ASAP7_75t_L 45 82033bcff83f36c7
master AO32x2_ASAP7_75t_R 48 cc20a142ad9c00f8
master AO32x2_ASAP7_75t_SL 70 ede80169d1264787
master AO331x1_ASAP7_75t_L 10 0e45294891b06d69
master AO331x1_ASAP7_75t_R 27 13a4aa55e6c7ac9e
master AO331x1_ASAP7_75t_SL 14 01005a00be1c5cdf
master AO331x2_ASAP7_75t_L 1 7f4a485cc40a0c5e
master AO331x2_ASAP7_75t_SL 3 f0d3c3159361d069
master AO332x1_ASAP7_75t_L 231 4c3645a519917d1b
master AO332x1_ASAP7_75t_R 895 b8decf425bb0c1a3
master AO332x1_ASAP7_75t_SL 123 5484d49cd6e3b409
master AO332x2_ASAP7_75t_L 21 7e82b9092aca524d
master AO332x2_ASAP7_75t_R 18 1b58083331f47f10
master AO332x2_ASAP7_75t_SL 15 76eb9eba9a861782
master AO33x2_ASAP7_75t_L 11 06a98d1f49dbe36b
master AO33x2_ASAP7_75t_R 18 de2bb68551376033
master AO33x2_ASAP7_75t_SL 1 2d0a7accedf49bc6
master AOI211x1_ASAP7_75t_R 19 cba10d1dc48ac8c7
master AOI211x1_ASAP7_75t_SL 1 1e095ec8e9bc6ae6
master AOI21x1_ASAP7_75t_L 10 b4cd27e23bca3274
master AOI21x1_ASAP7_75t_R 13 82ca8c924426f217
master AOI21x1_ASAP7_75t_SL 4 82c60cbfa546c80b
master AOI221x1_ASAP7_75t_R 6 13261c409ce5847e
master AOI221x1_ASAP7_75t_SL 2 a436d5b5c15af256
master AOI22x1_ASAP7_75t_L 1 da012e8eb9e3be6b
master AOI22x1_ASAP7_75t_R 58 f2dc371b3d805e49
master AOI22x1_ASAP7_75t_SL 2 07cf62b99cb17d77
master BUFx10_ASAP7_75t_L 1 16160bba911e2889
master BUFx10_ASAP7_75t_R 6 ae71eda0f2f284b6
master BUFx10_ASAP7_75t_SL 3 7ab906787397788a
master BUFx12_ASAP7_75t_L 610 da67ac678a02c065
master BUFx12_ASAP7_75t_SL 1 a7c45c95bacc0b14
master BUFx12f_ASAP7_75t_L 12 b48b975cfe19fe6f
master BUFx12f_ASAP7_75t_R 3 42c1f110e1908f8a
master BUFx12f_ASAP7_75t_SL 8 e5f17a53944b348e
master BUFx16f_ASAP7_75t_L 2 c61e3b9a80dee339
master BUFx16f_ASAP7_75t_R 2 c6289d6a2a37c619
master BUFx16f_ASAP7_75t_SL 15 288a3c0923f535c6
master BUFx24_ASAP7_75t_R 1 9a1b3961864a8965
master BUFx2_ASAP7_75t_L 352 e6a1208ff05a247b
master BUFx2_ASAP7_75t_R 5107 82d9274d65ad891c
master BUFx2_ASAP7_75t_SL 177 487ba0aba36f8ecd
master BUFx3_ASAP7_75t_L 136 8c5097f0dd132645
master BUFx3_ASAP7_75t_R 249 e7851b2e4f2bd049
master BUFx3_ASAP7_75t_SL 191 df45b080bd580c28
master BUFx4_ASAP7_75t_L 10 1a2537b27facd9b3
master BUFx4_ASAP7_75t_R 2602 21ec4dfcd26f4536
master BUFx4_ASAP7_75t_SL 46 b19aa9057f63f9d1
master BUFx4f_ASAP7_75t_L 6 6db638bd014da3fc
master BUFx4f_ASAP7_75t_R 16 dcb6729add764aef
master BUFx4f_ASAP7_75t_SL 20 ab0d501840f8dbd1
master BUFx5_ASAP7_75t_L 18 8c912bbe55efe6c2
master BUFx5_ASAP7_75t_R 143 d183295bc9f3f8f6
master BUFx5_ASAP7_75t_SL 45 537005ea1aa7fbf2
master BUFx6f_ASAP7_75t_L 11 8cae9dcd3d264c13
master BUFx6f_ASAP7_75t_R 36 fb1b5f4cc00ececa
master BUFx6f_ASAP7_75t_SL 51 9956bb5d6b816b77
master BUFx8_ASAP7_75t_L 1 a8971357f4268255
master BUFx8_ASAP7_75t_R 129 57c87127a06065d6
master BUFx8_ASAP7_75t_SL 4 f2452a254f554bd4
master CKINVDCx16_ASAP7_75t_L 1 8bfdaaacdb1aa366
master CKINVDCx16_ASAP7_75t_R 2 e74a3564c04ca299
master CKINVDCx20_ASAP7_75t_L 5 450804b391537da3
master CKINVDCx20_ASAP7_75t_R 3 ddf5922923a569fd
master CKINVDCx20_ASAP7_75t_SL 3 241e8b1584f92013
master DFFHQNx1_ASAP7_75t_R 100 e4d5023072f6357e
master FAx1_ASAP7_75t_L 122 0092ebb90be36d12
master FAx1_ASAP7_75t_R 66 529776ea9c4ef9e6
master FAx1_ASAP7_75t_SL 54 80696f5f07837803
master FILLER_ASAP7_75t_L 110771 082be1714c7139ba
master FILLER_ASAP7_75t_R 559826 57e1e9652083f39b
master FILLER_ASAP7_75t_SL 45915 13c02d8f276256c6
master FILLERxp5_ASAP7_75t_L 3503 2449c126ba329bfc
master FILLERxp5_ASAP7_75t_R 11472 1b0bbe70ec4de323
master FILLERxp5_ASAP7_75t_SL 1755 11914cf119548d8d
master ICGx2_ASAP7_75t_L 3 dd5a765d7b2a05e7
master ICGx2_ASAP7_75t_SL 3 2324801e5213529f
master ICGx3_ASAP7_75t_L 6 44cf4e5e1dd1b9f1
master ICGx3_ASAP7_75t_R 2 739d378191f297cc
master ICGx4_ASAP7_75t_L 12 fc2f2acb792e0cdd
master ICGx5_ASAP7_75t_L 1 8bfd8d554bcec0aa
master ICGx5p33DC_ASAP7_75t_L 1 9b1bab61be68e566
master ICGx6p67DC_ASAP7_75t_L 2 9e4141694fa30c57
master ICGx6p67DC_ASAP7_75t_R 1 b636cc9ca45f45d5
master ICGx6p67DC_ASAP7_75t_SL 2 15f747362b6d96db
master ICGx8DC_ASAP7_75t_L 13 eaacb026a69582ba
master ICGx8DC_ASAP7_75t_R 3 4f0baead7d414ec4
master ICGx8DC_ASAP7_75t_SL 25 16dedb1d876367f2
master INVx11_ASAP7_75t_L 5 a6acf11f1ec890ab
master INVx11_ASAP7_75t_R 60 ade0b86cec76c205
master INVx13_ASAP7_75t_L 4 140df91e7944a011
master INVx13_ASAP7_75t_R 17 581d9d3a40c53ec2
master INVx1_ASAP7_75t_L 589 c47e1fd08dceccb5
master INVx1_ASAP7_75t_R 5956 5cc8528c155ffda3
master INVx1_ASAP7_75t_SL 728 c6b18aecff91424d
master INVx2_ASAP7_75t_L 236 e9e4237a40ef7925
master INVx2_ASAP7_75t_R 575 0afd33d01724420d
master INVx2_ASAP7_75t_SL 271 89ec0b08cd1f3ac0
master INVx3_ASAP7_75t_L 57 1f08237cb8daed91
master INVx3_ASAP7_75t_R 57 3f8964e574ce8e1c
master INVx3_ASAP7_75t_SL 99 4cfc14097a9b0336
master INVx4_ASAP7_75t_L 35 26fa65229d8f9670
master INVx4_ASAP7_75t_R 91 95621676138f8077
master INVx4_ASAP7_75t_SL 61 caf0f518ec74d513
master INVx5_ASAP7_75t_L 5 921db6bed1bdbc31
master INVx5_ASAP7_75t_R 30 1358c63a0e06eab9
master INVx5_ASAP7_75t_SL 28 16753c882c358678
master INVx6_ASAP7_75t_L 4 47f481cfb8ad1870
master INVx6_ASAP7_75t_R 14 275e0ff8c72eff50
master INVx6_ASAP7_75t_SL 14 2642a846563eeaae
master INVx8_ASAP7_75t_L 11 d974b50080e6b5b2
master INVx8_ASAP7_75t_R 99 26611640faff78e9
master INVx8_ASAP7_75t_SL 17 9b26cccd1c574ae1
master MAJx2_ASAP7_75t_R 3 3f61c04aead2f235
master NAND2x1_ASAP7_75t_L 30 401957da043fa229
master NAND2x1_ASAP7_75t_R 181 b440ca05c73b3c9c
master NAND2x1_ASAP7_75t_SL 41 a09068cda6413fa3
master NAND2x2_ASAP7_75t_R 1 9c56a4b9f63aae00
master NAND2x2_ASAP7_75t_SL 4 29ac5fc4423e7aa3
master NAND3x1_ASAP7_75t_SL 1 ac908206683c79be
master NOR2x1_ASAP7_75t_L 21 4fdf41a771bc60f7
master NOR2x1_ASAP7_75t_R 205 ee8c068b01b3e946
master NOR2x1_ASAP7_75t_SL 48 ed8cd0504b7a2cd0
master NOR2x2_ASAP7_75t_R 1 38ab1d03bfbd1b1d
master NOR2x2_ASAP7_75t_SL 1 dd7b4240fe0d6793
master NOR3x1_ASAP7_75t_SL 2 2a0a6ab61935294f
master OA211x2_ASAP7_75t_L 59 a3eef67652ae3a78
master OA211x2_ASAP7_75t_R 192 3d1b1ba8d523c4a8
master OA211x2_ASAP7_75t_SL 49 f29481f3d51ad9e2
master OA21x2_ASAP7_75t_L 37 4987b1761c16d80b
master OA21x2_ASAP7_75t_R 248 85988384fc7c593a
master OA21x2_ASAP7_75t_SL 65 d4e5deafbf34a4dd
master OA222x2_ASAP7_75t_L 62 d044448656ad16f9
master OA222x2_ASAP7_75t_R 700 801ec87bde6528f2
master OA222x2_ASAP7_75t_SL 32 609b947ee2397b45
master OA22x2_ASAP7_75t_L 22 2b5399ad65da8e78
master OA22x2_ASAP7_75t_R 316 bcce11c71c8dcf06
master OA22x2_ASAP7_75t_SL 17 ad5180ec25e13a27
master OA331x1_ASAP7_75t_L 43 20f5b7b663364034
master OA331x1_ASAP7_75t_R 126 a8cc4f0b25235492
master OA331x1_ASAP7_75t_SL 30 b475ddd3edcd4344
master OA331x2_ASAP7_75t_R 1 81fb8f41e65c5531
master OA331x2_ASAP7_75t_SL 3 8e21ca1fbd1f761e
master OA332x1_ASAP7_75t_L 358 1f08351b322e4c38
master OA332x1_ASAP7_75t_R 3401 d830b96bb68eafc6
master OA332x1_ASAP7_75t_SL 74 76c6c77b2fbc6444
master OA33x2_ASAP7_75t_L 2 019584a5d5d5c176
master OA33x2_ASAP7_75t_R 11 b51f51f26bd2a607
master OA33x2_ASAP7_75t_SL 7 104ac9238263fd06
master OAI21x1_ASAP7_75t_L 4 797dbd8590b1e478
master OAI21x1_ASAP7_75t_R 27 f2f753fd15541683
master OAI21x1_ASAP7_75t_SL 9 d02f50d4cf863401
master OAI22x1_ASAP7_75t_L 3 eee612402c01b0f3
master OAI22x1_ASAP7_75t_R 56 0cd1bf07ffb7186a
master OAI22x1_ASAP7_75t_SL 1 c7cf5110f371306c
master OR2x2_ASAP7_75t_L 66 7e57b9cf54a65939
master OR2x2_ASAP7_75t_R 202 5066be38ec646fe6
master OR2x2_ASAP7_75t_SL 153 3c0c9ea2651464e1
master OR2x4_ASAP7_75t_L 2 3f19c75a98431097
master OR2x4_ASAP7_75t_R 1 2c0a31a6799c89e7
master OR2x4_ASAP7_75t_SL 9 8821cb6b0f516607
master OR2x6_ASAP7_75t_SL 2 be8cd2e3fc9e89e4
master OR3x1_ASAP7_75t_L 71 04d8500051b26df3
master OR3x1_ASAP7_75t_R 81 b01f116b0ced4f1a
master OR3x1_ASAP7_75t_SL 140 869c0f3a5646e38b
master OR3x2_ASAP7_75t_L 6 4a18b29969d023d0
master OR3x2_ASAP7_75t_R 5 9d3c81261abf47ef
master OR3x2_ASAP7_75t_SL 49 c45ee262313ad14f
master OR3x4_ASAP7_75t_SL 4 09ef3c0bd0f65c1c
master OR4x1_ASAP7_75t_L 78 b1966e4d4856361d
master OR4x1_ASAP7_75t_R 207 93fb6863fe3a9fcf
master OR4x1_ASAP7_75t_SL 101 cda5a5eb3f419f4d
master OR4x2_ASAP7_75t_L 14 5ad870deec6b20b6
master OR4x2_ASAP7_75t_R 5 dc7f3ceed3ba5cae
master OR4x2_ASAP7_75t_SL 31 4166997e21db9fb2
master OR5x1_ASAP7_75t_L 21 fd25e59ca2197840
master OR5x1_ASAP7_75t_R 42 108b1652f46c163b
master OR5x1_ASAP7_75t_SL 76 4822d5162c160d83
master OR5x2_ASAP7_75t_SL 17 8dd412ec92cd0c9e
master SDFHx1_ASAP7_75t_L 4670 f5b1600670521d34
master SDFHx1_ASAP7_75t_R 4087 9abfb1b83ae2853f
master SDFHx1_ASAP7_75t_SL 100 f9d9cfdc9ced87e2
master SDFHx2_ASAP7_75t_L 70 ab37a8d97c78ef14
master SDFHx2_ASAP7_75t_R 506 7ab77f161e4788d6
master SDFHx2_ASAP7_75t_SL 79 a4d9f96d99cebc79
master SDFHx3_ASAP7_75t_L 11 d1e862171875d01e
master SDFHx3_ASAP7_75t_R 57 23073ac874d267f0
master SDFHx3_ASAP7_75t_SL 6 5bb149cd87c04e6d
master SDFHx4_ASAP7_75t_L 6 0eccc805a8d57b91
master SDFHx4_ASAP7_75t_R 51 1ef168e26fcde262
master SDFHx4_ASAP7_75t_SL 163 70934ede3bc56588
master TAPCELL_ASAP7_75t_R 6324 c1267afee13730ef
master TIEHIx1_ASAP7_75t_L 515 637ad57873e4872b
master TIELOx1_ASAP7_75t_L 12 f4be32b6bd95299c
master TIELOx1_ASAP7_75t_R 50 e140f29909ddbc8c
master XNOR2x1_ASAP7_75t_L 40 4d403c0337f61c99
master XNOR2x1_ASAP7_75t_R 27 2bb0e481aa82f03a
master XNOR2x1_ASAP7_75t_SL 3 63cade028bb2c0bc
master XNOR2x2_ASAP7_75t_L 78 46221093946a5a88
master XNOR2x2_ASAP7_75t_R 43 73f6cb56fd961e09
master XNOR2x2_ASAP7_75t_SL 9 da9f2fcf5cb29f3e
master XOR2x1_ASAP7_75t_L 251 a9518e6ca6d3ca17
master XOR2x1_ASAP7_75t_R 53 c41c70f8a72d058a
master XOR2x2_ASAP7_75t_L 528 10cdb8cf6dfe733b
master XOR2x2_ASAP7_75t_R 590 3a152cb149826827
master XOR2x2_ASAP7_75t_SL 81 127fb3a8f05573f7
master fakeram_256x128 12 944793b6329ee3a9
master fakeregfile_64x64 8 b6e8709bb1328306
at 0 0 12204 9571f00e3e417087
at 20 0 13100 5099a8496a3e82ae
at 40 0 12709 62e144b39fa533c9
at 60 0 11061 a8919153b11fde9e
at 80 0 4870 f7a286bf490bd898
at 100 0 5012 e6d65b5ef385ef41
at 120 0 9210 96b63e0742a5ab3b
at 140 0 9525 10c9565ddbcf3e78
at 160 0 9222 9ea6f1f9f460febc
at 180 0 10485 33b30d793cc2ae27
at 200 0 12966 f41671aeefbe011d
at 220 0 11940 a54146490a42d80a
at 240 0 12551 1b133e6dee8d6f4a
at 260 0 11814 822e260bb4ad428d
at 0 20 12731 2920a120f30e2d41
at 20 20 10166 99dfd87e7711d24a
at 40 20 9583 801ab6e2124a1d20
at 60 20 8147 336d8a27aa8ec7ff
at 80 20 3888 980f8a1f1033709a
at 100 20 1243 57643d4ff31c6485
at 120 20 6133 122167c2469b2c0b
at 140 20 7018 065005268381a9aa
at 160 20 8534 02004590da73d283
at 180 20 7832 58d7a8d6a585bd50
at 200 20 11397 5d66bef52915b189
at 220 20 10370 2cb375873e1a1721
at 240 20 11271 281b30f850cff9b1
at 260 20 12369 3f7bcd8bfdb3ab94
at 0 40 12686 cc2826184932b458
at 20 40 8323 3a77faf5619b7c79
at 40 40 8094 0ffcb48030d9c5a1
at 60 40 8271 12307a194b4cf363
at 80 40 4042 5cc9e04b10e4ff27
at 100 40 1501 96f7cc7382f707a6
at 120 40 4599 2c4641f253165fd4
at 140 40 6947 31a23ff73fd1e38c
at 160 40 8175 204d69b74c94855e
at 180 40 7848 bf1e571df5b06865
at 200 40 8041 da56f79ade724851
at 220 40 8137 733051da28307ef1
at 240 40 9976 b916edae6842fb90
at 260 40 12329 6dc42ba272faf54f
at 0 60 12614 aeb23ae1dd1e57d4
at 20 60 10101 7166830941c1eba2
at 40 60 8710 5019ddc6737b6891
at 60 60 8455 32fa0f58be5e9f88
at 80 60 10717 8c9149944b34a7b3
at 100 60 8346 e3a2c04c8871748a
at 120 60 6162 156eae2ad8f7004c
at 140 60 8469 c5a1b68f9b8a6721
at 160 60 8195 81ad94e176c58e64
at 180 60 7599 e2e0ec2431eb13ac
at 200 60 7585 c268e8b86de10208
at 220 60 8006 9ce1a240d63e1ffa
at 240 60 8993 c2d744f075e4e773
at 260 60 12321 0e211d87849d8904
at 0 80 12690 d6ccb16aa0fdbdad
at 20 80 13014 76b13264f0c39e6c
at 40 80 12139 a536c732df584c55
at 60 80 12604 cfc7acf630c4c343
at 80 80 12646 867d072961a3e6cd
at 100 80 10764 bc3112ac4faff7d0
at 120 80 10116 5c8b0c65a86e7d3a
at 140 80 10450 e7d68d8fc7852d97
at 160 80 8076 4abee3b94741b1ed
at 180 80 7994 fe77ebc921f0ea0a
at 200 80 8059 cc5e825c64c7b8a3
at 220 80 8108 398ffa34328067a8
at 240 80 10774 fd119821cc8c3a01
at 260 80 12306 a8929db3a06c7c0e
at 0 100 971 53945d22fd068a3d
at 20 100 7045 fab32d82fa23831a
at 40 100 175 2965e6da23eb79f3
at 60 100 7694 2d242a5914ea663a
at 80 100 179 166376d7f300d9a2
at 100 100 4085 cb5fd195c981d3e6
at 120 100 3649 ab67753cbbc4f1ac
at 140 100 126 4dd3b0dfc5fe5bbb
at 160 100 7470 6e4107205d8f928b
at 180 100 185 3b9d55a3bca1486a
at 200 100 140 a41b193e2ee78e22
at 220 100 84 ba79a26fdd776375
at 240 100 178 64458b3516dc2ee5
at 260 100 161 60d9f624cdcccb35
at 0 120 814 6ab20fc552708558
at 20 120 7100 c51b33401671f116
at 60 120 7883 6a4f9092c36245e2
at 100 120 4194 e42b25d12cb5a129
at 120 120 3699 4a489c3abd1cac2e
at 160 120 7817 88da92637d479cbc
at 0 140 814 114bfc52a2b86e9f
at 20 140 7204 bae4f0ba72a381fa
at 60 140 8018 649309ac32e4eec8
at 100 140 4292 484a89308251fe54
at 120 140 3726 3f6791f30cea5e53
at 160 140 8018 187246914cd83940
at 0 160 814 055f6145e60a1f46
at 20 160 7252 a6b443a7bfaa2ec0
at 60 160 8018 8fd9badeec15e239
at 100 160 4292 5660a32ecc2a54ad
at 120 160 3726 fbadd5deb439a530
at 160 160 8018 3ff4f3c5aa64606a
at 0 180 231 1b2a84a30fd1b832
at 20 180 2058 da2f995cd3faa99b
at 60 180 2289 71786846b08c1435
at 100 180 1218 d0971428408fc987
at 120 180 1071 394077968c26dd3b
at 160 180 2289 7987d40f8ea5163b
gds top arboga_iwf
gds dbu 0.00025
layer 1/0 well 789368 b638d5f6aa4a512c
layer 1/251 well.PIN 782986 6bc8e5863f459129
layer 2/0 fin 7896720 aa45380681c84901
layer 3/251 P_SUB.PIN 782986 8baf4497639e2ae5
layer 7/0 GATE 2008982 b291b83d3e845e71
layer 10/0 GCut 2441508 e83ab50bb2e68270
layer 11/0 Active 211618 2e725307d1e66aa4
layer 12/0 Nselect 789672 0ec6e98dfc3d5594
layer 13/0 Pselect 789672 e2fc34f0ed4fe650
layer 16/0 LIG 1929339 d1c374674d49db43
layer 17/0 LISD 807434 67bcfbea1390e1be
layer 18/0 V0 3261891 519a81aa8414faeb
layer 19/0 M1 2224827 86c617e0a372cff1
layer 19/251 M1.PIN 1761235 2f0004dabe4b0914
layer 20/0 M2 760899 988636622072274e
layer 20/251 M2.PIN 28128 959f1430ecd2292d
layer 21/0 V1 3340371 45a9735d7a4df825
layer 25/0 V2 349552 ce5cd0742ad8d3e4
layer 30/0 M3 648547 6cf19c609e46aaaf
layer 31/0 31/0 3 55fb7b849527da59
layer 32/0 32/0 4 8e14ba0f79f52d39
layer 35/0 V3 181969 4dc7465d82e04a8d
layer 40/0 M4 374635 0a7410e5384c697d
layer 40/2 M4.LABEL 534 aa48c83bc32662f6
layer 40/251 M4.PIN 534 5ae10ec4529da521
layer 45/0 V4 212636 6569345c10fa2e3d
layer 50/0 M5 263777 ed3d1dbd51009bc3
layer 50/2 M5.LABEL 120 72ce4a2b4ad6adad
layer 50/251 M5.PIN 120 a4dc10e586894af6
layer 55/0 V5 79116 4ff5ca26c733512d
layer 60/0 M6 173252 50b58e3a057b05c3
layer 60/2 M6.LABEL 512 ae2a8fea60ac1577
layer 60/251 M6.PIN 512 6755ae79f73d78c6
layer 65/0 V6 332958 1939d270006c6162
layer 70/0 M7 261337 4bdd95bc916532c5
layer 75/0 V7 951390 1185347d5e204a4d
layer 80/0 M8 240570 e989edb13a99560a
layer 85/0 V8 1306800 7e92a814ed36743e
layer 88/0 SDT 859745 0355d28a90376d1e
layer 90/0 M9 82665 3c3dbd4b1741a84a
layer 90/2 M9.LABEL 2 3fd1b73aea5efd3c
layer 90/251 M9.PIN 495 20813fc68f5304c0
layer 97/0 SLVT 52879 49d1ac3c26aaca0b
layer 98/0 LVT 125104 653578a75ebd2a35
layer 100/0 BOUNDARY 789368 3c3ebed4b2be454a
layer 235/0 DIEAREA 1 00e7a37de7db7869
abstract macro arboga_iwf
abstract size 279.18 BY 186.84
abstract head 13 7fed4bfb5351016d
abstract pins 1168 332ff8c28f598543
abstract obs LVTN 1 b975e54e2e98c414
abstract obs LVTP 1 b975e54e2e98c414
abstract obs M1 1 b975e54e2e98c414
abstract obs M2 1 b975e54e2e98c414
abstract obs M3 1 b975e54e2e98c414
abstract obs M4 1 b975e54e2e98c414
abstract obs M5 1 b975e54e2e98c414
abstract obs M6 1 b975e54e2e98c414
abstract obs M7 2908 9fb04392e014d5ea
abstract obs M8 1 b975e54e2e98c414
abstract obs M9 495 fa17cff4341c02e9
abstract obs RVTN 1 b975e54e2e98c414
abstract obs RVTP 1 b975e54e2e98c414
abstract obs SLVTN 1 b975e54e2e98c414
abstract obs SLVTP 1 b975e54e2e98c414
