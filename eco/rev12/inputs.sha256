# Inputs of release 1.2 at commit 3f3b381, written by make inputs-digest (scripts/input_digests.sh)
ecd36c26f3012e7c2a1076912b92c6f1942098eb29992710e0526256fd745bec  constraints/cluster_func.sdc
129f608cdbc6443e99a3a040c14b00c30fc7bc3aa35ff64eb516ba91acf6ea4c  constraints/cluster_integration.sdc
f3a40b71de82d7a57b9e5b59fbd0686a0be141a559c6ca943bf142821937a519  constraints/cluster_shift.sdc
a75f2fd1a4bbd8090ff0272541eea501c5fff709f36d0eb15de933a6af8c2c6e  constraints/tile_func.sdc
be6d96284ffb6839ca41a4233da37c5edf7dd0f0e4f7c3dcfa16940f40c7ec22  constraints/tile_shift.sdc
e04c0b7046314d62a7a2fe0d094f92a62da077b7224eb27202e7fef5c825ecba  designs/cluster.json
44ef17fd77a721283301402dc623a5cc1bcb41acae154544e1651dfc96296cde  designs/cluster_eco.json
2b8244a7fc82d6f997795faa76953673305711be039d50cb61abef27d54296f4  designs/tile.json
5bc2c906fefbd258749689902ca8e34ddf5ee3b59ce31ef3b1b3e167bd59cd1c  designs/tile_eco.json
a994c8f7f508617caf72c4df86495de55e4e2a2edb86a49b1e08f6c986bc4048  eco/rev12/base.sha256
7395615894e04856a432b3e75efcc332358e7717c5ea58bda38327bf871a1d76  eco/rev12/cluster.tcl
5fcf16e38448682096a1d13ae46f1252b9ba7cbf40d28bf01f872df98dd517a6  eco/rev12/final.sha256
c652ea4c4bed06c9ee13f94a39c846e58f01864eaafeaa36555a7168433b7753  eco/rev12/rtl.patch
562503d590c72a357143e311dcd7e3e9344a23a8677ec2fe517e97d7fb25393d  eco/rev12/tb.patch
4f9d1d774fc8339f65430ca8fe35ee1e6bcefca9b3ede88c77286d3192500616  eco/rev12/tile.tcl
c9288a0316e4bc8df507cdec5fac547fba187a51eba72a3e9a808be4048f9f60  flow/cluster/clock.tcl
0e0c1cdbc35e4686a94a689a888bf6603b2fe4c2f842dd3eada3dca6314a24c7  flow/cluster/eco.tcl
6ab3810fe14d27e97411dd3bfb1844e960faa52c01acbeb1e9cdb972e67b7237  flow/cluster/floorplan.tcl
2e405b02064d148b490d2887275823877a2e1fc534d464bd3135aa6a471c0306  flow/cluster/ir.tcl
8a85cb7ca02b926257efb8eba5dda283cd6bee585255639e6fcc34a22a2425ac  flow/cluster/pdn.tcl
87f58e720a437072ff3fa158fc912ce84f1fa6b7cf84f5414091519912c058ff  flow/cluster/regions.tcl
430372646a1c474c5be7a8344f0f28a1361210b6aa636197205e67416b079aa2  flow/cluster/scan.tcl
ba47accb36ccea56d65f98cfe90dbfa40fe93a00bdc1bf4a5d346bac317493dd  flow/cluster/settings.mk
3a65e07367b926af2ed02201fcd168d90c77be7a5ca39523c429887be417acbd  flow/cluster/setup.tcl
382936b8637a8e0d8d56b6934e7ee848703963a7a3dcf05b9cf514f4cb06cfec  flow/lib/clocks.tcl
4ede0f0cb2495acbb94c8d46722bb811c7e1a2591bacbb782b13a22cccc91774  flow/lib/cts.tcl
2adc1ce77d615183e2475fea74841f7e7f18bdc2310c8f0ccd685ef7a9103ac0  flow/lib/def_splice.py
9cd6ab9272b2afff702dec80836905a275b2880573d738561bdac59cef3636fa  flow/lib/detail_place.tcl
310994d20ebd478c80378f3c9e37151e90c0f35567f9fab2fe21486d43cba9da  flow/lib/detail_route.tcl
c34fb5b4791ac218f0b7331cff2c3a4fe843bd45ea8f68248a621af3570f968d  flow/lib/eco.tcl
13e8b9cdb9a7377e8e8431c4f7c1b15d182f9f4ef59f2df9f49fbf38fddf5f51  flow/lib/export.tcl
8627640a0f28d7685ee3ecfea0fb7d6cbb2a6ef29c56d6f72797626ca7b4960b  flow/lib/finish.tcl
8629f0d0fdc36dc56254e0dd5471b6c0772e25638f43acb8ff6962519832eb79  flow/lib/floorplan.tcl
1d394c14a712cfbc23b7c50368f287df6cc3387757c4033aaa5f801d23f962de  flow/lib/handoff_sdc.tcl
7590be200389635a71331083b9d3f7ca27c1bdff43429b54d1947c45ed8810e4  flow/lib/ir.tcl
ded9a55bb9222cdc5f1bfac19c3c546d5e0bb0e0eb1940e6dfa34bb5a414c584  flow/lib/metal_edit.tcl
bf12cab846f72b5b3e7b90579c595ce832ec272f5ad0632d058fb0dff96549fa  flow/lib/metal_final.tcl
c7ced167efce6b727e6755685deff1c0f654997d5225ec5f7924672312d3d1b5  flow/lib/metal_route.tcl
9b78d334371c7ac1bf2dd7e9a6ce60b4ef6fffdfe845375f29fa821619f310b4  flow/lib/pdn.tcl
45fcb8d412fdb84abcae1683d7f9ca0cf53be82b517eaca193ea947ffb26e685  flow/lib/place.tcl
37a7ee95af017c29acea95c9bbdfb48e0a82277a34b27cffe7242d11eb32d046  flow/lib/route.tcl
8cb9d96a2ba80408275be952dbf10aa3f6d480d59c24ba23f55b84cfa20c503f  flow/lib/scan.tcl
2c2367731d0925b76c8de220915a62068c33e005f77bd8dd628c6b343ddd9db6  flow/lib/setup.tcl
f99dec26e9bb594552c69daf22aa66a38a79e8ade3e405a4bdf2dac76c3a8f2b  flow/lib/spare_neighbors.tcl
ca0313052966e44a23b16bb2a6c63e96e68be402891a25fd8c38a077fd214608  flow/lib/spares.tcl
3d79c53d38c26a5af2f2b9cd374c3a0a7ecf60b5137471e58950a8ea9ba3c99a  flow/lib/stream.py
4445905c49a1933ca084c52e3d6fb08b622b91e5a42dfc53fce113ce92e7f1e7  flow/lib/supply_pins.py
cce081192ac17da1f88405f46168fbbea1a8b365d0ef4927568fe2e2844f28b1  flow/lib/views.tcl
28548fcb1150fda6a0f648accfbeb08657fe62f8e9bbfcc1cca96856d2b27f19  flow/tile/check.tcl
3e4c87ce0b7a2138e71569cbb738a2b4a8d6b08e477c671cff529841c850dcda  flow/tile/check_fault.tcl
e275884191d2a2ff8bb9574062785337db144df023363cb1ce8004da5805952f  flow/tile/clock.tcl
86522d470af8f798f6a9462da23cd3ee85ebc7137e670f183348c12f4436f1d4  flow/tile/eco.tcl
d7095ff244372507ea3b6371a6545b4c4b327a396884237dd6a73e1a93dcc10f  flow/tile/floorplan.tcl
fdeef72d1e78c3f2029df48f02f8f2f3f8e3272f5f171263588591b91129b6d4  flow/tile/settings.mk
d3c738fd127477e5f7f6e46b4d5e53c31acd78e13001c5075caf10aab8478df7  flow/tile/setup.tcl
73dd8d2f002d7d2dc54c4b78824f7efd701bf6b4ca89c1c2d87c2c0ff5571e51  rtl/clock_div.sv
19e0b54d1deb113072050a204651454953e66ed1dde786e4fcc30604d041c869  rtl/clock_gate.sv
0aa33a35cd658f161f8be0b5fadb740644485f85ec153bec0f2f95909674c3ca  rtl/clock_reset.sv
15bbff2e4aaccd0196827e6aa59ad9752c5f363f9612c592df9686514552e54e  rtl/cycle_barrier.sv
126d2938d5f6efebebf07fa5baa0583e57ca06f8793a0a3449a230c3f7f71218  rtl/east_gearbox.sv
753e1f188265c20a437207bc4aeb408f9b91aded4bfc6788d9585ffa205e1fd6  rtl/emem.sv
e01d09b3be8239867b14f622e790917062944b0c9a2250766a5e943dc177b065  rtl/flit_buffer.sv
c504562d624e78403692b9be100511487a7bce985e9e2c7e47ca57514e4b4558  rtl/instr_mem.sv
7d4908e3511b59095289f39ff48e835a16b8b4bd39163b1744a9fdebbf343852  rtl/lec_cluster.sv
00df3be93d01d818237c94e9feddc1f2d6d635817a737b248eecaa8c94ff743e  rtl/lec_tile.sv
3ac9d3502a6e95ef4c9b75bfeebb1bd986fab6f242397c4622124440ed72009c  rtl/mem_port.sv
82c46b31018dabe48758efa7ece18e21857646436479cce5839b544fb88a255a  rtl/net_port.sv
b56fb38db304a2c8572cd2d0915f3a0e394bc4857d473ff455d49fb269d6b41b  rtl/processor.sv
a3ceb31cec8ab4906fcdd2e574c10b0b247f343d7177ef17a510f8f0318b5173  rtl/revision.sv
454ad812abc309fe6f58bfeff7d4c0ec5804ae348126f45348040a4eb244fa0c  rtl/ring_master.sv
074b95857be430debb3ae22755ea973847721ed6749b590544257042ec7b29dd  rtl/ring_node.sv
af17de088624a2e83be813525f3bb3bc76f83aeacf29f3195732b20d3e5e2b38  rtl/rr_arbiter.sv
4f98c570b2ecc18351ff93aaad0e186a570e8def6ea1d549d1702c20a238f1ad  rtl/sequencer.sv
abaea9c188077a3cd024b567562ff80b9236c59d29f62b179c5ca573768a01f3  rtl/sram_256x128.sv
b31315b890828cfb187d5ee9c274ec5762bb36d04749c0ce2e2a6964da20976d  rtl/sram_256x64.sv
d4700b83f6c947a18a7718ac932940f7a0e5838b355aca62a3225ff1f04cb3a2  rtl/sync_2ff.sv
bc49e339abfa3c741c3a1747c5ae3f27892dde210b3dd5970ce2b9740e3afe42  rtl/tile_regs.sv
e139548ecc941f3aaf5bf1a6a8f849fb7a292a39f7b1731ebba3b85cbc735749  rtl/west_gearbox.sv
46961782450d9e76d93982052e685965571ccf2fa5ccc4384e2f054909ed3719  rtl/window.sv
22e9f7e0a93d847cdae383f89342caf7344d2fcde2664692057379098bab01a0  rtl/xbar.sv
018beef3392501d716145dbb0a878856bda05df1685d9777181dc80e05123baf  rtl/xbar_output.sv
4d819f19bd0fdc5ea35a398efa49116b30743be035a2d7a982ae401a523df72d  scripts/area_table.tcl
249e6593418c1912a451c5863a791b4de4d8991b058e9fb87acbac96afb70b5c  scripts/bench_time.sh
5adb9ac338f7f3ca7ce634ea93d91d5cd698b41e5ecf518be252632b7c30f967  scripts/clock_checks.tcl
7b246836e435515f03885201d6547f872a740799dfdedb73da86cacf318ba3fb  scripts/cluster_area.tcl
4fda0d0b41e5ebd3359fcee05e7098571d57a0fe32606f7550050156860fba4d  scripts/cluster_outline.tcl
091d0418cf3674ff518f4bb01576c56d9baa566eb954c47c7e83bdfccbc346db  scripts/def_pins.py
9358921868df6933e2209a6df5941434047b8518a852653ca470ba049eb3d44a  scripts/dm_regmap_doc.py
7823880aa41bdb06a8356c9fa9ada2026a66561413012405f27746fc4a0f275e  scripts/enable_table.py
12e368c2c5c0655d1fa60358b1a2de041dee0d98641cd2ddb73902927af0336b  scripts/flat_load.tcl
24a55b98c0b41f0a204a1fc038ed85c904581c1943c9ef793b747099801f3106  scripts/flat_timing.tcl
01ac56244b4ef31463cf91f4298f91cf57e55d1625919d5e86fbf615bb36182c  scripts/gate_balance.tcl
268523307c3aca3879196ad87ba76bcf2f6c906e2bc8ed3d4a7f53394d8b2d98  scripts/gate_balance_damage.py
f7bb8e87df70cd584bd7e0b9eeef8c9b62df2d2c062905773fbb3f70d39c5099  scripts/gds_digest.py
8a6b10799455c159f154f5fc4e858b31c34ba4a7fc6877a89783e4cc753b60be  scripts/gds_move_cell.py
f10b78336b9077703b66dbcb295759414c6e53211c44fb42e58cb0111e98d0f5  scripts/gds_xor.py
3b521921b1c1a286c8523140d2039e786a19384395df305d6b99ec817eaab7cd  scripts/grade_input_digests.sh
72024313c72859244fcd210fe3efc21f33b80d88b80b4b315c11c1e7c406671d  scripts/input_digests.sh
4bb548c473fa6bfc17ff1a75d0173273e35bf9cc5a3fcbd06a2ab8e84efafc7a  scripts/layout_picture.tcl
27a7d960c3b04b7a1ffba5a7111f3c99fe648eb61e873834e9a399fb52d52590  scripts/lef_compare.py
7f24aee7f39820422c9cde3b395d0273ebd32d755ba33b5da4725e379f73221a  scripts/loop_paths.tcl
4ddfe67418e6e46fb616103845cc5a77351616fe032d38e6ba868bd7ed51f360  scripts/metal_paths.tcl
cd2ce7b895ff544ab9832e67038fbfd7acade2fc929cec19024f6858f52c78f1  scripts/net_terms.py
d0220e47a0b3a63eb7079a338b8f5bfb7c3710264a762a90cea4b62d63004ea5  scripts/net_terms.ys
4be60d67edf4934a2e5de68d59e06bfa9c3e3365da01eae4300e7b08d37aae0c  scripts/path_classes.tcl
bb5880060597957e76a381ffa84c9314019d97ee6f676f54fb9d988106208f37  scripts/pin_order.py
6112327b205bfdf8c8989419bc247899c8422856d0aa9acb3f46456f62221588  scripts/pins_equal.py
8f7adfbd9110d20c5fc00ce499f965a52ccddbf99e83cccf86fcadb54dea8c4d  scripts/power_once.py
1ba536362d6f1ac8170a0abc69557af6a5e890ff9551d4dcbfee677cdb89bec3  scripts/power_once.toml
9bdfc82661a5c8644c08dc8a5c476232fe4412687088ec19f97b1d99a4520a7a  scripts/power_table.py
b268aa2e852cf6c43b823d9cf1e6d0e9543a6199a67c997af0f3b74ed3c8734c  scripts/readback.py
88ab24c5c293c1754e612805a18e15c39634ca28ddcd7d11ff373e7a3bbe7d46  scripts/readback_abstract.tcl
aafc3585b8142f9a494b2810dc6d726bf50acabdb47c2a3ed3c5226715edb441  scripts/readback_case.py
74ffb98d7d5dc69c33203d91396e4445991bca0c6ffcd146e93ddd06cb2e683e  scripts/readback_gds.py
cec3084ef357b2473b51c4b229040b203a5ec0b688edcd5206d46c537bbd586f  scripts/readback_timing.tcl
3270c2aad8bbfae06721e4cd37c021477074dd88319d5fa2dc44085df88021fb  scripts/regmap.py
cf485d4bbd7c8847b1d0abaef7ae170735c99225df31859d83aab49cee985cf8  scripts/reset_x_sweep.pl
47285d6fdf44846e1ab72e76db04d50d1a27524217f7fc184e8ac028f6372900  scripts/slack_table.tcl
7cc241140c7baab24eb444a38cdbaf590146e31c7d67ef8dae20ebe8a37899fd  scripts/spare_check.tcl
d0bd573863f6b703868c45b44026756e280b94c2ecc2f4edf079faa1a102ff66  scripts/spare_damage.tcl
53fa40e638ce73a128be4b033cb38a74dabff46f418895d21b10c27b7f5480a6  scripts/tile_budget.tcl
2caf08a907686780641cb5e0fe2144a7f052c12a331f4d1de2c3b29c40aaac5f  scripts/vt_table.py
d68b496ae74d3e20bec75bde4b586cf1007de00112ff510ff8c646d03479bb5c  scripts/west_compare.py
80072afbbdf099da354820eb628e34a26bccb7fd4e46a280ff9e86f309a5b901  scripts/west_input.tcl
024baa0244a5c79dc90d027daf6a76678569ac1b0620bcc370809269be1ea980  scripts/west_place.tcl
c3241ed6205519760d5d0e0b597d156c10849cd353e19f2eaf3c3a16032cdac5  signoff/cluster.limits.toml
cec926abbd9c3764b9864b9421d93df37609848acd6350cdb1ecd4bf78346761  signoff/cluster.toml
e27a5c5d835c5b30846ebf80821b16312adae2a322b3fb5462245500482c8e36  signoff/cluster_rev12.toml
5fa7d1b12f978db98adc2ec173634fd8a05932d5856151cb3ea24be8d3b5786e  signoff/tile.limits.toml
2b2b74a63d8129b5a4e1e07e73ee7d01dd8121895bb688ed33554dbc58c444d4  signoff/tile.toml
373a0aa808887309e5cdab39aff8ac0ecfb9b7321e410dc40bf80a1c521a998c  signoff/tile_rev12.toml
e9ca3e04027326cac187d3197745cf20429087884f75b8ada0f608d6fb2c7a6b  tb/lec_cluster_tb.sv
aaa4712d0af5b9cf74f2c9d4d516d87757b63d56f1cb5576bba8a67325098e71  tb/lec_model.sv
bb5fd60b56dd03c878872fc6723acfe9d17aba0b118daf8ad4bba33546b7a0a4  tb/lec_programs.sv
99f0c40738fe616fcb7a7d1ad4480e8654b6456e1e9f21fc2820bd4f9c0ab789  tb/lec_regmap.svh
7a85236a50c3f5294455a7c02fa32480448c5b74408d0198a29015d93ef0647b  tb/lec_tests.svh
a234db5a450273e591c80dd3dceb3173d710433a790e354bd19fb5190640a104  tb/models/ICGx2_ASAP7_75t_R.v
ac48f180bc26fa284276c2295f422627249db96fd9f6d285984d2bf1a14455e3  tb/models/fakeram_256x128.v
a20e28f4a41fb2d6677daaae2cbd8023023c01f4c0876286bb78d306a07e5e92  tb/models/fakeram_256x64.v
032e822865151229b437fefba416d2c05acd8a7b4e82676656f31eaeada9292e  tests/cases/cluster_outline/move_tile.tcl
ef1ba4a74afa3bdba8a72347578eab7510b516c44ab6ed3c706d90882341ce87  tests/cases/gate_balance/README.rst
9d52bc43c169d031408e3df96681fce36505a882b49815ab9b25929d267f00b1  tests/cases/gate_balance/delayed_gate/damage
210541163936ba3edee6b9b60931f219186907ee0498b9da806fc6af73d69405  tests/cases/gate_balance/delayed_gate/expect
5a8cf9180182e7bbdc13cb3c6768d95868c771cdfd379bf2f82ff5543834127f  tests/cases/gate_balance/detached_gate/damage
d027b79c41806e1c928b0a8a897ad0adbd8049839d2f9a9749fc3154af862a44  tests/cases/gate_balance/detached_gate/expect
74327c9cb4b224678d0ba6a446942c281497f58118c072656e0007a94cf05b52  tests/cases/grade_inputs/core_period.sed
d01f3389cf99991322837f158b909dc50017870779513d43a594de44d59d8b32  tests/cases/inputs/core_period.sed
dc80c2b778ae722c635be578a37c4342677e6b59ebeca5a54ef0496d8a747b04  tests/cases/lef_compare/moved_pin.sed
81d19ce4dbb1d4e9f4de6cc5a9452bc2e4e4fd7f6f624cf77e74724900624315  tests/cases/lp_inputs/spare_pitch.sed
3087fde74ba44866aa6955c337c1487aa1d6e20f1ef34e91423c3ea947aa5901  tests/cases/lp_rtl/emem_no_write_clock.sed
0a14cfe8f4d14bf2e201e6b28a6136f9ec0ae4d35b832c284ea4c19e4804cf90  tests/cases/lp_rtl/instr_mem_no_after_write.sed
5c88596282304903c5839b434cc35354c7b1adc68cd85163745d073bc23b9b75  tests/cases/lp_rtl/instr_mem_no_reset_read.sed
59f88c8f8d34edff0d942f04f600f8948501227b1a71bc46fd3faa177abdccfe  tests/cases/p6_inputs/inputs.sha256
fa91233b94317adaea973bf533ef5f69fbadbf1e296411d0f080d0338198615c  tests/cases/p6_inputs/sequencer_region.sed
e7a019dfd1b3c1ca3730d51c91ca9b67fab56f4ca1d816601da992f83fce44c7  tests/cases/pin_order/clk_ring_low.sed
f92b4d949edac44481960dee54fee3beaceb0925f9628630665921c5665ca0ac  tests/cases/pins_equal/clk_ring_north.pl
6f45e5e83a62483f3f65402700828b1af72bf888c5a68ad564a3c0f5f8e36e58  tests/cases/power_once/faults.toml
0fefac4cb604f1e26af8b058b48a216a488ad37b306337cdb42760a4126b6f42  tests/cases/power_once/no_sram/power/instances.tsv
c85c4e95ddccc0f537e358177c55cd07748a72bd721bf714d58c6e712177f96c  tests/cases/power_once/no_sram/report.json
30b96e85319bf6189aceaf80de6330af6849c343b2504c1f8ad7b03ae5258809  tests/cases/power_once/unparsed/power/instances.tsv
26d1fe56ad05d9b35867e29ee9415067705938f041804aede3862834eb1a219e  tests/cases/power_once/unparsed/report.json
ea3b514758602800c2ff862d629e11fc1f4857ea87a6602834d206f854f5845b  tests/cases/readback/lef_size.sed
62770ba78b99296bdf2e1e4f4d136418e97d25efd490449df394058471a732db  tests/cases/readback/scan_en_case.sed
d486c367eeb0a7a1b7c6811e7afe732f68afbf0c6005cccc0863b0e944b5aee4  tests/cases/readback/supply_layer.sed
86b9df3d9bc2748d9401d1888fe1d4d2c210bd64ded0328e8104c9de935e5b53  tests/cases/regmap/bad_number.rst
1aaf96e73c171360c64b8c34b95ec49b296bade6934e9e24c8fca2f87c3d168b  tests/cases/regmap/missing_column.rst
750673a1e0cfcb94fd390ae537c8c46581851da6c9270423914ff25450493ba2  tests/cases/regmap_dm/memory_gap.sed
6c8d7df603b045cbf32e6b7e916b2c0c842af997621c5e628ddbaea3aa1bbc7c  tests/cases/regmap_dm/reserved_short.sed
b5abe0766f4e7c77b8f5a137966d8cde0a6761ad8bc7b5c94a393fa58d11156b  tests/cases/slack_table/README.rst
d17da87c729cce86deeb865bc251b21fa41b48a30423a3291a6c031a206eb436  tests/cases/slack_table/missing/expect
e87069075930b61b66a30d756f22d76afb24b00aa4fd28eaf3561f72c5298e97  tests/cases/slack_table/missing/slack_func_fast.tsv
48c26eca5428d01fb3735be8344ad963f4f0934a45d601fcb1ffa3fb7046c8f9  tests/cases/slack_table/missing/slack_func_slow.tsv
c3a36bf4df2f5f3e1447f56422125df1cfc69aa51685ef8b054a6f682d15ee04  tests/cases/slack_table/missing/slack_shift_slow.tsv
bdeb8ddd75d38a6bf355b54d42279875829fe3073dc777317354befdf4191dd9  tests/cases/slack_table/negative/expect
e87069075930b61b66a30d756f22d76afb24b00aa4fd28eaf3561f72c5298e97  tests/cases/slack_table/negative/slack_func_fast.tsv
ca976eae6c6702df392a59da73ea31f2a9d349d3faf3bbc7d9d3a3a0de4e0a13  tests/cases/slack_table/negative/slack_func_slow.tsv
81bab36e74a338d16088d1b2a2d62298b869f0702b6e6d1b75104bda1696b77c  tests/cases/slack_table/negative/slack_shift_fast.tsv
c3a36bf4df2f5f3e1447f56422125df1cfc69aa51685ef8b054a6f682d15ee04  tests/cases/slack_table/negative/slack_shift_slow.tsv
4a69893c48392e66f9fadb33f4091eb4fafbeb71709abff9f1d8632ffd80acad  tests/cases/slack_table/unparsed/expect
e87069075930b61b66a30d756f22d76afb24b00aa4fd28eaf3561f72c5298e97  tests/cases/slack_table/unparsed/slack_func_fast.tsv
48c26eca5428d01fb3735be8344ad963f4f0934a45d601fcb1ffa3fb7046c8f9  tests/cases/slack_table/unparsed/slack_func_slow.tsv
81bab36e74a338d16088d1b2a2d62298b869f0702b6e6d1b75104bda1696b77c  tests/cases/slack_table/unparsed/slack_shift_fast.tsv
0833de73db3a3e7ff7c18e5bc2ffb25d42315c58e818b47fd748a61d6c1fdadc  tests/cases/slack_table/unparsed/slack_shift_slow.tsv
e84a98da62eb117ae4102636904ed62c354f83cd3965c7900185a0c787a809c7  tests/cases/survivors/cluster106.sed
1c737894069b00dcd28bbe1534ef3713477da9e6e3082dedc9555ac8ae01bf08  tests/cases/survivors/cluster93.sed
2fec0644ee6f246e55c4fc73a10ff520d8b7d32d7b48ee1ae666eb70fcfb0857  tests/cases/survivors/emem_busy.sed
db2eb393f60d6a9c9af7c2df489479b7c4929a33f43112df3b84c273a4866d4d  tests/cases/survivors/tile108.sed
a69d7b40060a1bce76db3f0743bbddaa5869467c2d622a0fe2a5538ba9a45593  tests/cases/waited/clear_wins.sed
32afc7dfd2a183530f97b22852a663139fbc938efb115bbc215b1f280cd9c78d  tests/divider_phase/divider_phase.py
cb619cb5debf8e9dd3cf7f5a84afc4f3730f1368ded1aca7c45095b1c18ffdf0  tests/divider_phase/divider_phase_tb.sv
de664c9aa0b59786bb1d6baafece6673fc7efa97cd0f38ac62844111239f61cd  tests/reset_x/reset_x.py
8c382a908230bf7df5bbcb38e64df4bf77902dea2d8358bdd9416e1053e023e7  tests/reset_x/reset_x_tb.sv
49fe02fd7552d2281319175139c7622aa8895ebeca98fb8699f3be545412014a  tests/scan_shift/scan_shift.py
c5c841a553cc4912f95ab3217e9d8964c2255fc037f329550672da1cbee01785  tests/scan_shift/scan_shift_tb.sv
