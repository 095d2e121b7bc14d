# Damaged copy of a placed layout for the spare cell check
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] { read_lef $lef }
read_db $env(SPARE_DB)
set block [ord::get_db_block]
set used $env(SPARE_USED)
set flop_master [lindex $env(SPARE_FLOP) 0]
proc plain {name} { string map {\\ ""} $name }
proc first_unused {pattern} {
  lindex [lsort [lmap inst [$::block getInsts] {
    set name [plain [$inst getName]]
    if {![string match $pattern $name] || $name in $::used} continue
    set name
  }]] 0
}

# Take one group's NAND input off its tie cell and onto a logic net
set nand [first_unused spare_*_nand2x1_*]
[$block findInst $nand] setDoNotTouch 0
set pin [[$block findInst $nand] findITerm A]
set tie [$pin getNet]
$tie setDoNotTouch 0
$pin disconnect
$pin connect [[$block findBTerm $env(SCAN_ENABLE)] getNet]
puts "damage: $nand/A moved from [$tie getName] to $env(SCAN_ENABLE)"

# Take one spare flop out of its chain
set flop [first_unused spare_*_sdfhx1_*]
[[$block findInst $flop] findITerm SI] disconnect
puts "damage: $flop/SI disconnected"

# Cut a used flop out of its chain: its scan loads move to its own scan input net, and the used gates take its QN
set cut ""
foreach name [lsort $used] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "damage: $name named in use, with no such spare"
  } elseif {$cut eq "" && [[$inst getMaster] getName] eq $flop_master} {
    set cut $name
  }
}
if {$cut eq ""} { error "damage: no spare flop among the used names ($used)" }
set scan [[[$block findInst $cut] findITerm QN] getNet]
set bypass [[[$block findInst $cut] findITerm SI] getNet]
if {[llength [$scan getBTerms]]} { error "damage: $cut drives a scan output port, which cannot be moved" }
$scan setDoNotTouch 0
set moved {}
foreach iterm [$scan getITerms] {
  if {[plain [[$iterm getInst] getName]] eq $cut} continue
  $iterm disconnect
  $iterm connect $bypass
  lappend moved [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}
if {![llength $moved]} { error "damage: $cut/QN drives nothing to move" }
puts "damage: [join $moved {, }] moved from $cut/QN to [$bypass getName]"
foreach name $used {
  set gate [$block findInst $name]
  if {$gate eq "NULL" || [[$gate getMaster] getName] eq $flop_master} continue
  set input ""
  foreach iterm [$gate getITerms] { if {$input eq "" && [$iterm isInputSignal]} { set input $iterm } }
  $gate setDoNotTouch 0
  [$input getNet] setDoNotTouch 0
  $input disconnect
  $input connect $scan
  $gate setDoNotTouch 1
  puts "damage: $name/[[$input getMTerm] getName] joined to $cut/QN"
}

# Keep only the first group, leaving logic far from any spare
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [plain [$inst getName]] -> group] || $group eq "00"} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 } }
  odb::dbInst_destroy $inst
  incr removed
}
puts "damage: every group but spare_00 removed ($removed cells)"

# Remove the spare of revision bit 0
set spare [$block findInst spare_revision_0]
$spare setDoNotTouch 0
odb::dbInst_destroy $spare
puts "damage: spare_revision_0 removed"

write_db $env(SPARE_DAMAGED_DB)
