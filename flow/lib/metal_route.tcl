# Metal-only change: routes of the changed nets alone
# The router's incremental pass also moves neighbouring nets and clock trunks, whatever their wire type, so
# every other net is made special here, its wires turned into special wires that the router must keep clear of.
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] { read_lef $lef }
set work $env(METAL_WORK)
read_def $work/patched.def
set block [ord::get_db_block]

set stream [open $work/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $stream]] \n] { dict set changed $name 1 }
close $stream

# Hold every other net as special wiring
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal: $held nets held with $shapes shapes, [dict size $changed] to route"

# Route the changed nets within the layers that the change may use. A kept wire on a higher layer would have
# the router lay its net again, so the change taps no such net.
set_routing_layers -signal $env(METAL_MIN_LAYER)-$env(METAL_MAX_LAYER)
global_route -verbose
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer $env(METAL_MIN_LAYER) \
  -top_routing_layer $env(METAL_MAX_LAYER) -droute_end_iter $env(ROUTE_ITERATIONS)
write_def $work/routed.def
