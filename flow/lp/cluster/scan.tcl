# Cluster scan of the low-power build
source flow/cluster/scan.tcl
source flow/lp/gates.tcl

# Swap the flops, then open the clock gates
rename scan_swap scan_swap_flops
proc scan_swap {} {
  set count [scan_swap_flops]
  open_clock_gates
  return $count
}

# Groups beside the logic too, at placement
if {[llength [info procs spare_insert]]} { source flow/lib/spare_neighbors.tcl }
