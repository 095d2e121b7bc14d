# Cluster floorplan of the 1 GHz grade
source flow/cluster/floorplan.tcl

# Pins where release 1.2 has them, since the grade is a drop-in for it and the pin placer follows the netlist
set table [open $env(CLUSTER_PINS)]
set count 0
while {[gets $table line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line \t] name layer x y width height status
  if {![llength [get_ports -quiet $name]]} { error "floorplan: the netlist has no port $name of $env(CLUSTER_PINS)" }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
  if {$status eq "PLACED"} { foreach pin [[$block findBTerm $name] getBPins] { $pin setPlacementStatus PLACED } }
  incr count
}
close $table

# Every signal port must have come from the table
set signals [llength [get_ports -filter "direction != inout"]]
if {$count != $signals} { error "floorplan: $count pins placed from $env(CLUSTER_PINS), the netlist has $signals" }
puts "floorplan: $count pins placed as in $env(CLUSTER_PINS)"
