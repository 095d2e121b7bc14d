# Digests of the release 1.1 layouts, written by make base-digest METAL_BASE_ROOT=<a build of its commit>
55494a174b428a66b1b47ce40d16bbbb8ca48dd09ef6e6d56b220c95b022e1d0  build/tile/results/7_final.def
cec2b5da773d3339a95b4529592f186ab5beeb2c1224e520ad6643190405a31d  build/tile/results/lec_tile.gds
e614b0d65fb80f56024c20f48f021c0974bb87408ebe17ab4f884df9fa11bc2b  build/cluster/results/8_eco.def
e849e4ed82e52fc64a4b76aa8e8116146b5adbf317335d698a3b45c29cf436bb  build/cluster/results/lec_cluster.gds
