# Cluster scan of release 1.3, as in the 1 GHz grade
source flow/1ghz/cluster/scan.tcl

# Groups beside the logic too, at placement, since placement after the spares moves logic into empty squares
if {[llength [info procs spare_insert]]} { source flow/lib/spare_neighbors.tcl }
