# Cluster setup, as in release 1.2
source flow/cluster/setup.tcl
