# Flat cluster for timing

# Settings from the environment: the mode and corner, and where the views lie
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
file mkdir $out
proc need {path} {
  if {![file readable $path]} { error "flat: missing $path" }
  return $path
}

# Libraries of the corner; the tile comes as its netlist, so its timing views stay out. No LEF is read, so the
# design is linked from Liberty alone with its hierarchy, and fill, tap and decap cells become empty boxes.
puts "flat: $mode mode, $corner corner"
foreach lib $env(FLAT_LIBS) { read_liberty [need $lib] }

# Netlists: the cluster and the tile that all eight copies share, or the tile alone for its own table
read_verilog [need $env(FLAT_TILE_NETLIST)]
if {[info exists env(FLAT_CLUSTER_NETLIST)]} {
  read_verilog [need $env(FLAT_CLUSTER_NETLIST)]
  link_design lec_cluster
  set tiles [lsort [lmap cell [get_cells -filter "ref_name == lec_tile" *] { get_full_name $cell }]]
  if {[llength $tiles] != 8} { error "flat: expected 8 tile copies, found [llength $tiles]" }
  puts "flat: linked lec_cluster with [llength $tiles] tile netlists, [llength [get_cells -hierarchical *]] instances"
} else {
  link_design lec_tile
  set tiles {}
  puts "flat: linked lec_tile alone, [llength [get_cells -hierarchical *]] instances"
}

# Constraints of the mode
set ::clock_tree_built 1
read_sdc [need $env(FLAT_SDC)]
set_propagated_clock [all_clocks]
# The tiles' instruction memories have a typical view only and take 10% either way, as in the tile's constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Parasitics of the top's own nets and of each tile copy
if {[llength $tiles]} {
  read_spef [need $env(FLAT_CLUSTER_SPEF)]
  foreach tile $tiles { read_spef -path $tile [need $env(FLAT_TILE_SPEF)] }
  puts "flat: parasitics read for the top and [llength $tiles] tiles"
} else {
  read_spef [need $env(FLAT_TILE_SPEF)]
  puts "flat: parasitics read for the tile"
}
