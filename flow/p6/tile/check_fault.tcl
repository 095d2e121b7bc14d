# Bad placed tile for the check of the six-processor derivative
source $env(FLOW_LIB)/setup.tcl
load_design $env(CHECK_STAGE)
set block [ord::get_db_block]

# Turn the west SRAM so its pins face the die edge
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] turned to R0"
    break
  }
}

# Move one pin to the north edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm ring_in] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box xMax] [$box dy]] left right height
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $left [expr {[$die yMax] - $height}] $right [$die yMax]
puts "fault: ring_in moved to the north edge"

# Break chain 1 at its first flop, through the buffers and inverter pairs that placement may put behind the port
set net [[$block findBTerm $env(SCAN_IN)\[1\]] getNet]
for {set hops 0} {$hops < 8} {incr hops} {
  set first [lindex [lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set iterm } else continue
  }] 0]
  if {$first ne ""} break
  set buffer [lindex [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { $iterm getInst } else continue
  }] 0]
  if {$buffer eq ""} { error "fault: no scan input or buffer on [$net getName]" }
  set net [[$buffer findITerm Y] getNet]
}
if {$first eq ""} { error "fault: no first flop of chain 1" }
$first disconnect
puts "fault: [[$first getInst] getName]/SI disconnected"

# Leave one cell off its supply
foreach inst [$block getInsts] {
  set supply [$inst findITerm VDD]
  if {![$inst isBlock] && $supply ne "NULL" && [$supply getNet] ne "NULL"} {
    $supply disconnect
    puts "fault: [$inst getName]/VDD disconnected"
    break
  }
}

file mkdir $env(FAULT_DIR)
write_db $env(FAULT_DIR)/$env(CHECK_STAGE).odb
write_def $env(FAULT_DIR)/$env(CHECK_STAGE).def
