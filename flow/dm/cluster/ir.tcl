# Cluster static IR drop estimate of the deep-memory derivative
source $env(FLOW_LIB)/setup.tcl
load_design $env(FINAL_STAGE)
read_constraints 1
set_propagated_clock [all_clocks]
read_spef $results/$env(FINAL_STAGE).spef
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set top [expr {[$die yMax] / double($units)}]

# Feed points where the chip's M8 straps of each net would cross the block's M7 straps of that net: one row of
# points every feed pitch, never the whole strap
set pitch $env(FEED_PITCH)
set sources [open $results/power_sources.toml w]
puts $sources "\[power\]"
foreach net [list $env(POWER_NET) $env(GROUND_NET)] volts [list $env(FEED_VOLTS) 0.0] offset [list 0.0 [expr {$pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  set vsrc [open $results/feed_$net.csv w]
  foreach x $straps {
    for {set y [expr {$pitch / 2 + $offset}]} {$y < $top} {set y [expr {$y + $pitch}]} {
      puts $vsrc [format "%.3f, %.3f, 1, %.3f" $x $y $volts]
      lappend points [format {["M7", %.3f, %.3f]} $x $y]
    }
  }
  close $vsrc
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "ir: $net fed at [llength $points] points on [llength $straps] M7 straps, every $pitch um"
}
close $sources

# Power of the hardened tiles and the memories as planned, in place of what their timing views give
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $env(TILE_NAME)} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$env(TILE_MW) / 1000.0}]
  } elseif {$master eq $env(DM_SRAM)} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$env(SRAM_MW) / 1000.0}]
  }
}

# Drop on each supply net at the corner of this session
foreach net [list $env(POWER_NET) $env(GROUND_NET)] {
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $results/feed_$net.csv -voltage_file $reports/ir_$net.csv
  }
  puts $text
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE]+)} $text -> drop]} { error "ir: no worst drop for $net" }
  puts [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {1000 * abs($drop)}] \
    [expr {100 * abs($drop) / $env(FEED_VOLTS)}] $env(FEED_VOLTS)]
}
