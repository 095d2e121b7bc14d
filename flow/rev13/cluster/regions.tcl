# Cluster placement regions of release 1.3, as in the 1 GHz grade
source flow/1ghz/cluster/regions.tcl
