# Cluster constraints for the flow, as in release 1.2
source flow/cluster/setup.tcl
