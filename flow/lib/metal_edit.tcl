# Metal-only change: connections
source $env(FLOW_LIB)/setup.tcl
read_db $env(METAL_BASE)
set block [ord::get_db_block]
set work $env(METAL_WORK)
file mkdir $work

set changed [dict create]
set reshaped [dict create]
set taken {}
set cells_before [llength [$block getInsts]]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend held_nets [$net getName] }
}

proc metal_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {/ \\/ [ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "metal: no cell $name" }
  return $inst
}

proc metal_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    dict set ::reshaped $name 1
    puts "metal: new net $name"
  }
  return $net
}

proc metal_pin_net {inst_name pin} {
  set net [[[metal_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "metal: $inst_name/$pin is on no net" }
  return [$net getName]
}

# Join a pin to a net, which both it and the net it leaves count as changed
proc metal_connect {inst_name pin net_name} {
  set inst [metal_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal: $inst_name has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} { return }
  # Tie and spare cells are under dont_touch, which holds their pins; it is set again after the change
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {[$old isSpecial]} { error "metal: $inst_name/$pin is on the supply net [$old getName]" }
    dict set ::changed [$old getName] 1
    dict set ::reshaped [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
    puts "metal: break $inst_name/$pin from [$old getName]"
  }
  set net [metal_net $net_name]
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::changed $net_name 1
  puts "metal: join $inst_name/$pin to $net_name"
}

# Take a spare: its inputs leave the tie net, and its output is joined by the change
proc metal_take {inst_name} {
  set inst [metal_inst $inst_name]
  if {![string match spare_* $inst_name]} { error "metal: $inst_name is no spare" }
  lappend ::taken $inst_name
  puts "metal: take $inst_name ([[$inst getMaster] getName])"
}

# Set a revision field through the tie cells of its bits and the spare tie cell beside each
proc metal_revision {prefix value} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set one [catch {metal_inst "$prefix/g_bit\[$bit\].g_one.u_tie"} inst_one]
    set zero [catch {metal_inst "$prefix/g_bit\[$bit\].g_zero.u_tie"} inst_zero]
    set one [expr {$one ? "NULL" : $inst_one}]
    set zero [expr {$zero ? "NULL" : $inst_zero}]
    set tie [expr {$one ne "NULL" ? $one : $zero}]
    if {$tie eq "NULL"} { error "metal: no tie cell for bit $bit of $prefix" }
    set is_one [expr {$one ne "NULL"}]
    set want [expr {($value >> $bit) & 1}]
    if {$is_one == $want} { continue }
    set pin [expr {$is_one ? "H" : "L"}]
    set net [[$tie findITerm $pin] getNet]
    set spare spare_revision_$bit
    set spare_pin [expr {$want ? "H" : "L"}]
    metal_take $spare
    set held [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    [$tie findITerm $pin] disconnect
    dict set ::reshaped [$net getName] 1
    $tie setDoNotTouch $held
    puts "metal: break [$tie getName]/$pin from [$net getName]"
    metal_connect $spare $spare_pin [$net getName]
  }
}

source $env(METAL_CHANGE)

# Nets under dont_touch keep it
foreach name $held_nets { [$block findNet $name] setDoNotTouch 1 }

# Held to the metal-only rules
if {[llength [$block getInsts]] != $cells_before} { error "metal: the change added or removed cells" }
set used [lsort $env(SPARE_USED)]
if {[lsort $taken] ne $used} {
  error "metal: the change takes [lsort $taken], the plan lists $used (SPARE_USED)"
}

# No input of a taken spare is left on its group's tie cell
foreach name $taken {
  foreach iterm [[metal_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} { continue }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} { continue }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match "spare_*_tie*" [[$other getInst] getName]]} {
        error "metal: $name/[[$iterm getMTerm] getName] is still on the tie net [$net getName]"
      }
    }
  }
}

# A net that lost a pin is laid again, since its old wire would reach a pin of another net; a net that only
# gains pins keeps its wire, to which the router adds branches
set names [lsort [dict keys $changed]]
foreach name $names {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} { error "metal: the change reaches the clock net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $reshaped $name]} { odb::dbWire_destroy $wire }
}
puts "metal: nets laid again: [lsort [dict keys $reshaped]]"
set stream [open $work/changed_nets.txt w]
puts $stream [join $names \n]
close $stream
puts "metal: [llength $taken] spares taken, [llength $names] nets changed: $names"
write_def $work/patched.def

# Attributes that DEF does not carry, for the final step
set stream [open $work/attributes.tcl w]
set core [$block getCoreArea]
puts $stream [list metal_core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $stream [list metal_inst_held [$inst getName]] }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $stream [list metal_net_held [$net getName]] }
}
close $stream
