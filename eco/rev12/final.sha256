# Digests of the release 1.2 layouts, written by make final-digest METAL_BASE_ROOT=<a build of aae3ec1>
7be7393ed660a880e6f46019b083c8cce2031bcad18b83c2b3cd0426566da85a  build/eco/tile/results/8_metal.def
125d2635b6611ea9802c28b14fcbbdf2b7886def4085383a1eb34599e641c155  build/eco/tile/results/lec_tile.gds
64b7f940b72ee50cd2a9c6ebd815a71fbbd8eb71db724d6fc6013e18c8b5cecf  build/eco/cluster/results/9_metal.def
609438eb63ced75d870539ccbd294152c2b260972c4290b6b5d906e64fd28e3d  build/eco/cluster/results/lec_cluster.gds
