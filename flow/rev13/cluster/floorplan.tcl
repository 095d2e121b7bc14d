# Cluster floorplan of release 1.3, as in the 1 GHz grade, with the pins where release 1.2 has them
source flow/1ghz/cluster/floorplan.tcl
