# Cluster clock tree, as in release 1.2
source flow/cluster/clock.tcl
