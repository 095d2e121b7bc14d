# Abstract read-back of the hand-off blocks
# The technology LEF and each block's abstract are read into a scratch design that places one copy of each
# block, and the copy's outline, pins and obstructions are compared with the block's final DEF.

set out $env(READBACK_OUT)
proc need {path} {
  if {![file readable $path]} { error "readback: missing $path" }
  return $path
}

# Technology and abstracts
read_lef [need $env(READBACK_TECH_LEF)]
foreach lef $env(READBACK_LEFS) { read_lef [need $lef] }
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Die area and signal pins of a final DEF, in microns
proc def_view {path} {
  set file [open [need $path]]
  set pins {}
  set units 0
  set die {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    }
    if {[string match "PINS *" $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[string match "END PINS*" $line]} break
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} { set pin $name; set use SIGNAL }
    if {[regexp {\+ USE (\w+)} $line -> use] && $use ne "SIGNAL"} { set pin "" }
    if {[regexp {\+ LAYER (\S+)} $line -> layer] && $pin ne ""} { dict set pins $pin $layer }
  }
  close $file
  if {![llength $die]} { error "readback: no DIEAREA in $path" }
  return [list $die $pins]
}

# Scratch design with one copy of each block, side by side
if {[llength $env(READBACK_PIN_LAYERS)] != [llength $env(READBACK_DESIGNS)]} {
  error "readback: READBACK_PIN_LAYERS needs one supply pin layer for each design"
}
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip readback]
set failed 0
set table [open $out w]
set x 0
foreach design $env(READBACK_DESIGNS) def $env(READBACK_DEFS) pin_layer $env(READBACK_PIN_LAYERS) {
  set master [$db findMaster $design]
  if {$master eq "NULL"} { error "readback: no abstract of $design" }
  set inst [odb::dbInst_create $block $master u_$design]
  $inst setLocation $x 0
  $inst setPlacementStatus PLACED
  set origin_x $x
  set width [$master getWidth]
  set height [$master getHeight]
  incr x [expr {$width + 10 * $dbu}]
  set size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  lassign [def_view $def] die def_pins
  puts $table [format "size\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $design {*}$size {*}$die]
  if {abs([lindex $size 0] - [lindex $die 0]) > 1e-3 || abs([lindex $size 1] - [lindex $die 1]) > 1e-3} {
    puts "readback: $design SIZE [join $size { x }] um differs from the DEF's die [join $die { x }] um"
    incr failed
  }

  # Pins of the placed copy, by side and layer
  set sides [dict create north 0 east 0 south 0 west 0 inside 0]
  set layers {}
  set outside 0
  set names {}
  set supplies {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set supply [dict create $pin_layer 0]
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [[$shape getTechLayer] getName]
          dict incr layers "$layer supply"
          dict incr supply $layer
        }
      }
      dict set supplies [$mterm getName] $supply
      continue
    }
    lappend names [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        dict incr layers "$layer signal"
        set left [expr {[$shape xMin] + $origin_x}]
        set right [expr {[$shape xMax] + $origin_x}]
        set bottom [$shape yMin]
        set top [$shape yMax]
        if {$left < $origin_x || $bottom < 0 || $right > $origin_x + $width || $top > $height} { incr outside }
        if {$top == $height} { set side north } elseif {$bottom == 0} { set side south } \
          elseif {$right == $origin_x + $width} { set side east } elseif {$left == $origin_x} { set side west } \
          else { set side inside }
        dict incr sides $side
        if {$side eq "inside"} {
          puts "readback: $design pin [$mterm getName] on $layer lies off every edge"
          incr failed
        } elseif {[dict exists $def_pins [$mterm getName]] && [dict get $def_pins [$mterm getName]] ne $layer} {
          puts "readback: $design pin [$mterm getName] on $layer, on [dict get $def_pins [$mterm getName]] in the DEF"
          incr failed
        }
      }
    }
  }
  puts $table "pins\t$design\t[llength $names]\t[dict size $def_pins]\t[join [lmap {side count} $sides { list $side $count }] { }]"
  set missing [lmap name [dict keys $def_pins] { if {$name in $names} continue; set name }]
  if {[llength $missing] || [llength $names] != [dict size $def_pins]} {
    puts "readback: $design abstract has [llength $names] signal pins, the DEF [dict size $def_pins]; missing [lrange $missing 0 9]"
    incr failed
  }
  if {$outside} {
    puts "readback: $design has $outside pin shapes beyond its SIZE"
    incr failed
  }
  puts $table "pin_layers\t$design\t[join [lmap {layer count} $layers { list $layer $count }] {, }]"

  # Find supply pin shapes off the pin layer, where only obstructions belong
  if {![dict size $supplies]} {
    puts "readback: $design abstract has no supply pin"
    incr failed
  }
  dict for {name supply} $supplies {
    dict for {layer count} $supply {
      if {$layer eq $pin_layer && !$count} {
        puts "readback: $design supply pin $name has no shape on its pin layer $pin_layer"
        incr failed
      } elseif {$layer ne $pin_layer} {
        set noun [expr {$count == 1 ? "shape" : "shapes"}]
        puts "readback: $design supply pin $name has $count $noun on $layer, off its pin layer $pin_layer"
        incr failed
      }
    }
  }

  # Obstructions, which must stay inside the outline
  set obstructions {}
  set outside 0
  foreach shape [$master getObstructions] {
    dict incr obstructions [[$shape getTechLayer] getName]
    if {[$shape xMin] < 0 || [$shape yMin] < 0 || [$shape xMax] > $width || [$shape yMax] > $height} { incr outside }
  }
  puts $table "obstructions\t$design\t[join [lmap {layer count} $obstructions { list $layer $count }] {, }]"
  if {$outside} {
    puts "readback: $design has $outside obstructions beyond its SIZE"
    incr failed
  }
  puts "readback: $design abstract [join $size { x }] um, [llength $names] signal pins ([join [lmap {side count} $sides { list $side $count }] {, }])"
}
puts $table "verdict\t[expr {$failed ? "FAIL" : "PASS"}]"
close $table
puts "readback: abstracts [expr {$failed ? "FAIL" : "PASS"}]"
