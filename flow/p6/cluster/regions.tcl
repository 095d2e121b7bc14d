# Cluster regions, as in release 1.2
source flow/cluster/regions.tcl
