# Floorplan trial report: congestion near the bank SRAMs, east-west wiring over them and in the strips, the
# tile pins over them and the check circuit's path
source $env(FLOW_LIB)/setup.tcl
load_design $env(TRIAL_STAGE)
read_constraints 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
proc microns {value} { expr {$value / double($::units)} }
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_CLOCK_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
foreach {layer_range adjustment} $env(ROUTING_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer_range $adjustment }

# Tracks that blockages, straps and pins take: the grid's usage with no net routed, since the grid counts them as
# used
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} { lappend layers $name [$tech findLayer $name] }
global_route -allow_congestion -skip_large_fanout_nets 0
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    foreach {name layer} $layers { set blocked($name,$i,$j) [$grid getUsage $layer $i $j] }
  }
}

# Route as the stage did, and time on the routes
global_route -allow_congestion -skip_large_fanout_nets 1000000
estimate_parasitics -global_routing

# Band and SRAMs
set north [[$block findInst u_tile_0] getBBox]
set south [[$block findInst u_tile_4] getBBox]
set band_top [microns [$north yMin]]
set band_bottom [microns [$south yMax]]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $env(DM_SRAM)} { lappend rams $inst }
}
set rams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $rams]
set ram_boxes {}
foreach ram $rams {
  set box [$ram getBBox]
  lappend ram_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set ram_low [tcl::mathfunc::min {*}[lmap box $ram_boxes { lindex $box 1 }]]
set ram_high [tcl::mathfunc::max {*}[lmap box $ram_boxes { lindex $box 3 }]]
puts [format "trial: band %.2f to %.2f um, SRAMs %.2f to %.2f um, strips %.2f and %.2f um" $band_bottom $band_top \
  $ram_low $ram_high [expr {$ram_low - $band_bottom}] [expr {$band_top - $ram_high}]]
foreach ram $rams box $ram_boxes {
  puts [format "trial: SRAM %s x %.2f to %.2f %s" [$ram getName] [lindex $box 0] [lindex $box 2] [$ram getOrient]]
}

# Share of each gcell's free tracks that the routes take, by layer; -1 where none is free
set grid [$block getGCellGrid]
set over 0
set over_edges {}
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    foreach {name layer} $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set free [expr {$capacity - $blocked($name,$i,$j)}]
      set share($name,$i,$j) [expr {$free > 0 ? ($usage - $blocked($name,$i,$j)) / double($free) : -1.0}]
      if {$usage > $capacity} {
        incr over
        lappend over_edges [format "%s (%.1f, %.1f)" $name [microns [lindex $grid_x $i]] [microns [lindex $grid_y $j]]]
      }
    }
  }
}
set gcell [microns [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]
puts "trial: overflow on $over gcells [lrange $over_edges 0 9]"

# Share of capacity used over a box, per layer: mean, worst and gcells at 90% or more
proc usage_in {box names} {
  global grid_x grid_y share units
  lassign $box x0 y0 x1 y1
  set text {}
  foreach name $names {
    set sum 0.0
    set count 0
    set worst 0.0
    set full 0
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
      set x [expr {[lindex $grid_x $i] / double($units)}]
      if {$x < $x0 || $x >= $x1} continue
      for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set y [expr {[lindex $grid_y $j] / double($units)}]
        if {$y < $y0 || $y >= $y1} continue
        set value $share($name,$i,$j)
        if {$value < 0} continue
        set sum [expr {$sum + $value}]
        incr count
        if {$value > $worst} { set worst $value }
        if {$value >= 0.9} { incr full }
      }
    }
    if {$count} { lappend text [format "%s %3.0f%%/%3.0f%%/%d" $name [expr {100 * $sum / $count}] [expr {100 * $worst}] $full] }
  }
  join $text "  "
}

# Congestion over and beside each SRAM (6 um either side), and on M6 and in the strips
set margin 6.0
foreach ram $rams box $ram_boxes {
  lassign $box x0 y0 x1 y1
  puts "trial: near [$ram getName] (mean/worst/gcells at 90%): [usage_in [list [expr {$x0 - $margin}] $y0 \
    [expr {$x1 + $margin}] $y1] {M2 M3 M4 M5 M6 M7}]"
}
set span_x0 [tcl::mathfunc::min {*}[lmap box $ram_boxes { lindex $box 0 }]]
set span_x1 [tcl::mathfunc::max {*}[lmap box $ram_boxes { lindex $box 2 }]]
foreach box $ram_boxes {
  lassign $box x0 y0 x1 y1
  puts [format "trial: east-west over the SRAM at x %.1f: %s" $x0 [usage_in [list $x0 $y0 $x1 $y1] {M6}]]
}
puts "trial: south strip: [usage_in [list 0 $band_bottom 1e9 [expr {$ram_low - 2}]] {M2 M4 M6}]"
puts "trial: north strip: [usage_in [list 0 [expr {$ram_high + 2}] 1e9 $band_top] {M2 M4 M6}]"

# Map of the band, one character for every 8 x 9 gcells: the mean over its gcells of the fullest layer's share,
# in tenths, '#' where a gcell overflows, 'S' over an SRAM below half
set step_x [expr {8 * $gcell}]
set step_y [expr {9 * $gcell}]
set die_width [microns [[$block getDieArea] xMax]]
puts "trial: map of the fullest layer's share of free tracks over the band, in tenths, north at the top, $step_x x $step_y um a character"
for {set y [expr {$band_top - $step_y}]} {$y >= $band_bottom - 1e-6} {set y [expr {$y - $step_y}]} {
  set line ""
  for {set x 0.0} {$x < $die_width} {set x [expr {$x + $step_x}]} {
    set sum 0.0
    set count 0
    set full 0
    set in_ram 0
    foreach box $ram_boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $step_x / 2 > $x0 && $x + $step_x / 2 < $x1 && $y + $step_y / 2 > $y0 && $y + $step_y / 2 < $y1} { set in_ram 1 }
    }
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
      set gx [microns [lindex $grid_x $i]]
      if {$gx < $x || $gx >= $x + $step_x} continue
      for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set gy [microns [lindex $grid_y $j]]
        if {$gy < $y || $gy >= $y + $step_y} continue
        set fullest 0.0
        foreach name {M2 M3 M4 M5 M6 M7} {
          if {$share($name,$i,$j) > $fullest} { set fullest $share($name,$i,$j) }
          if {$share($name,$i,$j) > 1.0} { set full 1 }
        }
        set sum [expr {$sum + $fullest}]
        incr count
      }
    }
    set mean [expr {$count ? $sum / $count : 0.0}]
    set mark [expr {$full ? "#" : min(9, int(10 * $mean))}]
    if {$in_ram && !$full && $mean < 0.5} { set mark S }
    append line $mark
  }
  puts "trial: map |$line|"
}

# Tile pins over an SRAM and the top-level registers that they reach
set rows {}
set worst_slack 1e9
set longest 0.0
foreach tile [lsort [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $env(TILE_NAME)} continue; $inst getName }]] {
  set inst [$block findInst $tile]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin_name [[$iterm getMTerm] getName]
    if {[string match clk* $pin_name] || [string match scan* $pin_name] || [string match ring* $pin_name]} continue
    set box [$iterm getBBox]
    set px [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set over_ram 0
    foreach ram_box $ram_boxes { if {$px >= [lindex $ram_box 0] && $px <= [lindex $ram_box 2]} { set over_ram 1 } }
    if {!$over_ram} continue
    set pin [get_pins $tile/$pin_name]
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set far [expr {[$iterm isOutputSignal] ? [get_property $end endpoint] : [get_property $end startpoint]}]
    set far_inst [$block findInst [get_full_name [get_cells -of_objects $far]]]
    if {$far_inst eq "NULL"} continue
    lassign [$far_inst getLocation] fx fy
    set distance [expr {abs([microns $fx] - $px) + abs([microns $fy] - $py)}]
    if {$slack < $worst_slack} { set worst_slack $slack }
    if {$distance > $longest} { set longest $distance }
    lappend rows [list $tile/$pin_name $slack $distance [get_full_name $far]]
  }
}
puts [format "trial: %d tile pins over an SRAM reach their top registers in up to %.1f um, worst slack %.1f ps" \
  [llength $rows] $longest $worst_slack]
foreach group {mem_req mem_rsp net_rx net_tx} {
  set members [lsearch -all -inline -glob -index 0 $rows */${group}_*]
  if {![llength $members]} continue
  set slacks [lmap row $members { lindex $row 1 }]
  set distances [lmap row $members { lindex $row 2 }]
  puts [format "trial: %-7s pins over an SRAM: %3d, worst slack %7.1f ps, register %5.1f um away at most, %5.1f on average" \
    $group [llength $members] [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$distances] \
    [expr {[tcl::mathfunc::double [expr [join $distances +]]] / [llength $distances]}]]
}
foreach row [lrange [lsort -real -index 1 $rows] 0 3] {
  puts [format "trial: pin %-34s slack %7.1f ps, %6.1f um to %s" {*}$row]
}

# Check circuit: from the SRAMs' read data to their write data, slow corner
set read_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $env(DM_SRAM)"] -filter "name =~ rd_out*"]
set write_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $env(DM_SRAM)"] -filter "name =~ wd_in*"]
set ends [find_timing_paths -from $read_pins -to $write_pins -path_delay max -group_path_count 1 -corner slow]
if {[llength $ends]} {
  set end [lindex $ends 0]
  puts [format "trial: check circuit from %s to %s: slack %.1f ps at slow" [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
report_checks -from $read_pins -to $write_pins -path_delay max -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/trial_check_circuit.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/trial_worst.rpt
puts [format "trial: worst setup slack %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
