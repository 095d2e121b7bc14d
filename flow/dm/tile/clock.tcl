# Tile clock tree, as in release 1.2
source flow/tile/clock.tcl
