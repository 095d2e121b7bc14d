# Cluster floorplan of the low-power build, with the pins where release 1.2 has them
source flow/1ghz/cluster/floorplan.tcl
