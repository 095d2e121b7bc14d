# Tile setup, as in release 1.2
source flow/tile/setup.tcl
