# Cluster power grid, as in release 1.2
source flow/cluster/pdn.tcl
