# Damaged cluster for the outline check: u_tile_1 moved 8 um east, which widens a channel past 12 um
source $env(FLOW_LIB)/setup.tcl
load_design $env(OUTLINE_STAGE)
set block [ord::get_db_block]
set tile [$block findInst u_tile_1]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 8 * [$block getDefUnits]}] $y
$tile setPlacementStatus FIRM
puts "fault: u_tile_1 moved 8 um east"
file mkdir $env(FAULT_DIR)
write_db $env(FAULT_DIR)/$env(OUTLINE_STAGE).odb
