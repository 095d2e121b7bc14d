tile-05: token delay on the tile number
=======================================

``tile_id`` got an outside delay of 100 ps in both modes, as sign-off's early run asks for a maximum above 0.
The new placement again left one M3 edge over, at (27.9, 49.6) um. Every such edge in tile-01 to tile-05
lay in the strip within a gcell of x = 27.3 um, where a pair of M5 supply straps runs, and the router's
vias from the M2 rails up to those straps close M3 and M4 tracks at every row. The run showed that the
0.2 reserve alone leaves no margin at that spot.

The fix (tile-06) doubles the M5 strap pitch to 10.8 um. The M1 and M2 rails then run at most 5.4 um to
a strap, which at the tile's current density adds well under a millivolt of drop, and half of the via
columns through M3 and M4 go away.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-04
     - tile-05
   * - Setup slack after global routing
     - +151.0 ps
     - +127.9 ps
   * - Hold slack after global routing
     - +13.1 ps
     - +13.8 ps
   * - Overflow
     - 0
     - 1
