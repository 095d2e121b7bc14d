# Cluster scan, as in release 1.2
source flow/cluster/scan.tcl

# Groups beside the logic too, at placement
if {[llength [info procs spare_insert]]} { source flow/lib/spare_neighbors.tcl }
