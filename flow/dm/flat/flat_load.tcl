# Flat cluster for timing, deep-memory derivative

# Settings from the environment: the mode and corner, and where the views lie
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
file mkdir $out
proc need {path} {
  if {![file readable $path]} { error "flat: missing $path" }
  return $path
}

# Libraries of the corner, with the tile's timing view of the corner only where no tile netlist is read. No LEF is
# read, so the design is linked from Liberty alone with its hierarchy, and fill, tap and decap cells become empty
# boxes.
puts "flat: $mode mode, $corner corner"
foreach lib $env(FLAT_LIBS) { read_liberty [need $lib] }

# Netlists: the cluster over the tile netlist that all eight copies share, the cluster over the tile's timing
# view, or the tile alone
set tile_netlist [expr {[info exists env(FLAT_TILE_NETLIST)] ? $env(FLAT_TILE_NETLIST) : ""}]
if {$tile_netlist ne ""} { read_verilog [need $tile_netlist] }
if {[info exists env(FLAT_CLUSTER_NETLIST)]} {
  read_verilog [need $env(FLAT_CLUSTER_NETLIST)]
  link_design lec_cluster_dm
  set tiles [lsort [lmap cell [get_cells -filter "ref_name == lec_tile_dm" *] { get_full_name $cell }]]
  if {[llength $tiles] != 8} { error "flat: expected 8 tile copies, found [llength $tiles]" }
  set level [expr {$tile_netlist eq "" ? "model" : "flat"}]
  set what [expr {$level eq "flat" ? "tile netlists" : "tile timing views"}]
  puts "flat: linked lec_cluster_dm with [llength $tiles] $what, [llength [get_cells -hierarchical *]] instances"
} else {
  link_design lec_tile_dm
  set tiles {}
  set level tile
  puts "flat: linked lec_tile_dm alone, [llength [get_cells -hierarchical *]] instances"
}

# Constraints of the mode
set ::clock_tree_built 1
read_sdc [need $env(FLAT_SDC)]
# The tiles' instruction memories have a typical view only and take 10% either way, as in the tile's constraints.
# The tile's timing view carries this already.
if {$level ne "model"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
}

# Net clock of every tile copy
# The tile's constraints define clk_net on its divider gate, which the cluster's constraints never see, so the
# flat netlist would time each tile's clk_net registers as clk_core. All ten dividers run in phase after reset, so
# each copy's gate is added to the crossbar's clk_net and shares its uncertainty and exceptions. Shift mode has
# no clk_net at either level.
if {$level eq "flat" && [llength [get_clocks -quiet clk_net]]} {
  set net_sources [get_property [get_clocks clk_net] sources]
  set gates [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] { get_full_name $cell }]
  foreach tile $tiles {
    set own [lsearch -all -inline -glob $gates $tile/*]
    if {$own ne [list $tile/u_clock_div/u_gate/u_icg]} {
      error "flat: expected the divider gate as the only clock gate of $tile, found $own"
    }
    lappend net_sources [get_pins $own/GCLK]
  }
  create_generated_clock -name clk_net -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
    $net_sources
  puts "flat: clk_net defined on [llength $net_sources] divider gates:\
    [lmap pin $net_sources { get_full_name $pin }]"
}
set_propagated_clock [all_clocks]

# Parasitics of the top's own nets and of each tile copy
if {$level eq "flat"} {
  read_spef [need $env(FLAT_CLUSTER_SPEF)]
  foreach tile $tiles { read_spef -path $tile [need $env(FLAT_TILE_SPEF)] }
  puts "flat: parasitics read for the top and [llength $tiles] tiles"
} elseif {$level eq "model"} {
  read_spef [need $env(FLAT_CLUSTER_SPEF)]
  puts "flat: parasitics read for the top"
} else {
  read_spef [need $env(FLAT_TILE_SPEF)]
  puts "flat: parasitics read for the tile"
}
