# Damaged copy of a placed layout for the spare cell check
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] { read_lef $lef }
read_db $env(SPARE_DB)
set block [ord::get_db_block]
proc plain {name} { string map {\\ ""} $name }

# Take one group's NAND input off its tie cell and onto a logic net
set nand [lindex [lsort [lmap inst [$block getInsts] {
  if {![string match spare_*_nand2x1_* [plain [$inst getName]]]} continue
  plain [$inst getName]
}]] 0]
[$block findInst $nand] setDoNotTouch 0
set pin [[$block findInst $nand] findITerm A]
set tie [$pin getNet]
$tie setDoNotTouch 0
$pin disconnect
$pin connect [[$block findBTerm $env(SCAN_ENABLE)] getNet]
puts "damage: $nand/A moved from [$tie getName] to $env(SCAN_ENABLE)"

# Take one spare flop out of its chain
set flop [lindex [lsort [lmap inst [$block getInsts] {
  if {![string match spare_*_sdfhx1_* [plain [$inst getName]]]} continue
  plain [$inst getName]
}]] 0]
[[$block findInst $flop] findITerm SI] disconnect
puts "damage: $flop/SI disconnected"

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
