# Layout picture with the cells colored by unit

# Read the layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Give every placed cell the unit of a neighbor, fanning out from the seeds one net at a time. With
# inputs_only set, only drivers are followed, so logic joins the unit of the registers that it feeds.
# Supply, clock and high-fanout nets are never followed, so clock buffers and reset trees stay gray.
proc spread {frontier inputs_only} {
  global unit
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set group $unit([$inst getName])
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $::unfollowed [$net getName]]} continue
        if {$inputs_only && ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
          if {$inputs_only && ![$other isOutputSignal]} continue
          set cell [$other getInst]
          set name [$cell getName]
          if {![info exists unit($name)] && ![string match spare_* $name] && [[$cell getMaster] getType] eq "CORE"} {
            set unit($name) $group
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
}

# Nets never followed: supply, clock and high-fanout nets, and the tie nets of spare cells
set ::unfollowed [dict create]
foreach net [$block getNets] {
  set skip [expr {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40}]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin in {CLK GCLK} || [string match TIE* $master]} { set skip 1 }
  }
  if {$skip} { dict set ::unfollowed [$net getName] 1 }
}

# Seed the units from the registers' hierarchical names
set seeds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [string map {\\ ""} [$inst getName]]
  set group 0
  foreach pattern $::env(PICTURE_UNITS) {
    if {[string match $pattern $name]} {
      set unit([$inst getName]) $group
      lappend seeds $inst
      break
    }
    incr group
  }
}
puts "picture: [llength $seeds] named cells"

# Spread to the logic cones, then to what only drives ports or macros
spread $seeds 1
set labeled {}
foreach name [array names unit] {
  lappend labeled [$block findInst $name]
}
spread $labeled 0

# Count the cells of each unit
set group 0
foreach pattern $::env(PICTURE_UNITS) {
  set cells($group) 0
  incr group
}
foreach name [array names unit] {
  incr cells($unit($name))
}
set group 0
foreach pattern $::env(PICTURE_UNITS) {
  puts [format "picture: group %d %-18s %6d cells" $group $pattern $cells($group)]
  if {!$cells($group)} {
    puts "picture: no cell matches $pattern"
    exit 1
  }
  incr group
}

# Draw in a shown GUI, which save_image needs for highlights and display controls
proc draw {} {
  global unit block
  set micron [$block getDbUnitsPerMicron]

  # Color each unit by its highlight group, the listed macros by the last
  foreach name [array names unit] {
    gui::highlight_inst $name $unit($name)
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set label [$inst getName]
    if {[dict exists $::env(PICTURE_MACROS) [[$inst getMaster] getName]]} {
      gui::highlight_inst [$inst getName] 7
      set label [dict get $::env(PICTURE_MACROS) [[$inst getMaster] getName]]
    }
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] -color white $label
  }

  # Hide routing, supplies, cell layouts, fill and names
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Misc/Scale bar" visible false

  # Mark the signal pins of each edge with a ruler over their extent, since a pin is below a pixel
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set gaps [list [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north \
      [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    if {$edge in {south north}} {
      lappend along($edge) [$box xMin] [$box xMax]
    } else {
      lappend along($edge) [$box yMin] [$box yMax]
    }
  }
  set inset [expr {$micron / 2}]
  foreach edge [array names along] {
    set ends [lsort -integer $along($edge)]
    set from [expr {[lindex $ends 0] / double($micron)}]
    set to [expr {[lindex $ends end] / double($micron)}]
    switch $edge {
      south { set at [expr {([$die yMin] + $inset) / double($micron)}]; gui::add_ruler $from $at $to $at "pins" }
      north { set at [expr {([$die yMax] - $inset) / double($micron)}]; gui::add_ruler $from $at $to $at "pins" }
      west { set at [expr {([$die xMin] + $inset) / double($micron)}]; gui::add_ruler $at $from $at $to "pins" }
      east { set at [expr {([$die xMax] - $inset) / double($micron)}]; gui::add_ruler $at $from $at $to "pins" }
    }
  }

  # Save each size. Text keeps its size in pixels, so a picture narrower than 400 pixels goes without it.
  foreach {png width} $::env(PICTURE_IMAGES) {
    gui::set_display_controls "Misc/Labels" visible [expr {$width >= 400}]
    gui::set_display_controls "Rulers" visible [expr {$width >= 400}]
    file delete $png
    save_image -width $width [file normalize $png]
    if {![file exists $png]} {
      error "picture: $png was not written"
    }
    puts "picture: $png, $width pixels wide"
  }
}
gui::show draw false
