# Cluster placement regions

# Registers that a net reaches through at most depth gates, forward to its loads or back to its driver
proc registers_near {net direction depth} {
  set found [dict create]
  set seen [dict create]
  set frontier [list $net]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst isBlock]} continue
        if {[dict exists $::registers [string map {\\ ""} [$inst getName]]]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
        }
      }
    }
    set frontier $next
  }
  dict values $found
}

# Registers behind a list of instance pins or ports; instance outputs and design inputs drive their nets
proc registers_at {terms depth} {
  set found {}
  foreach term $terms {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set io [$term getIoType]
    set drives [expr {[string match *ITerm* [$term getTypeName]] ? $io eq "OUTPUT" : $io eq "INPUT"}]
    lappend found {*}[registers_near $net [expr {$drives ? "forward" : "backward"}] $depth]
  }
  lsort -unique $found
}

# An inclusive region of one or more boxes: its members stay in them, and other cells may join them there
proc guide_region {name boxes insts} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    incr count
  }
  set text [join [lmap box $boxes { format "(%.1f %.1f %.1f %.1f)" {*}$box }]]
  puts "floorplan: region $name $text holds $count cells"
}

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]

# STA names carry no escapes, database names do
set ::registers [dict create]
foreach cell [all_registers -cells] { dict set ::registers [string map {\\ ""} [get_full_name $cell]] 1 }

# Band between the tile rows
set north [[$block findInst u_tile_0] getBBox]
set south [[$block findInst u_tile_4] getBBox]
set band_top [expr {[$north yMin] / double($units)}]
set band_bottom [expr {[$south yMax] / double($units)}]
set middle_y [expr {($band_top + $band_bottom) / 2}]
set depth $env(CLUSTER_PORT_DEPTH)

# Crossbar and memory registers of each tile port, in a strip along that tile's pin edge
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [$block findInst u_tile_$tile]
  set pins [lmap iterm [$inst getITerms] {
    if {![string match {net_*} [[$iterm getMTerm] getName]] && ![string match {mem_*} [[$iterm getMTerm] getName]]} continue
    set iterm
  }]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($units)}]
  set x1 [expr {[$box xMax] / double($units)}]
  set strip [expr {$tile < 4 ? [list $x0 [expr {$band_top - $depth}] $x1 $band_top] \
    : [list $x0 $band_bottom $x1 [expr {$band_bottom + $depth}]]}]
  guide_region tile_$tile [list $strip] [registers_at $pins 2]
}

# West port registers next to their pins, around the clock input's own box; east port registers at the east end
set west_low [expr {$middle_y - $env(CLUSTER_WEST_SPAN) / 2}]
set west_high [expr {$middle_y + $env(CLUSTER_WEST_SPAN) / 2}]
set clock_box $env(CLUSTER_CLOCK_BOX)
set clock_low [expr {$middle_y - $clock_box / 2}]
set clock_high [expr {$middle_y + $clock_box / 2}]
set west [lmap port [get_ports west_*] { $block findBTerm [get_full_name $port] }]
guide_region west [list [list 0 $west_low $depth $clock_low] [list 0 $clock_high $depth $west_high]] \
  [registers_at $west 2]
set east [lmap port [get_ports east_*] { $block findBTerm [get_full_name $port] }]
guide_region east [list [list [expr {$die_width - $depth}] $band_bottom $die_width $band_top]] [registers_at $east 2]

# The rest of each gearbox at its end of the band, beside the port registers, since regions must not overlap
proc cells_under {prefix} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] != 0} continue
    set inst
  }
}
set gearbox [expr {$depth + $env(CLUSTER_GEARBOX_DEPTH)}]
guide_region west_gearbox [list [list $depth $band_bottom $gearbox $band_top]] [cells_under u_west_gearbox/]
guide_region east_gearbox [list [list [expr {$die_width - $gearbox}] $band_bottom [expr {$die_width - $depth}] $band_top]] \
  [cells_under u_east_gearbox/]

# Dividers beside the clock input: every cell of each divider whose clock gate carries a generated clock, and
# the gates that synthesis put in front of the clock gate
set prefixes [lmap pin [get_pins $env(CLOCK_GATE_PINS)] {
  regsub {u_gate/u_icg/GCLK$} [string map {\\ ""} [get_full_name $pin]] ""
}]
set clock_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} { lappend clock_cells $inst }
  }
}
foreach pin [get_pins $env(CLOCK_GATE_PINS)] {
  set gate [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && ![dict exists $::registers [string map {\\ ""} [$inst getName]]]} {
        lappend clock_cells $inst
      }
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
guide_region clock [list [list 0 $clock_low $depth $clock_high]] $clock_cells
