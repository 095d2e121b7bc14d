# Cluster pdn, as in release 1.2
source flow/cluster/pdn.tcl
