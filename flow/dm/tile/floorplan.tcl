# Tile floorplan, as in release 1.2
source flow/tile/floorplan.tcl
