# Cluster scan, as in release 1.2
source flow/cluster/scan.tcl
