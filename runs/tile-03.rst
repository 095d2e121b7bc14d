tile-03: tile number without outside delay
==========================================

With ``tile_id`` given no outside delay (it is tied off at the cluster), the only failing paths of tile-02
are gone and setup slack after global routing is +83.0 ps. The new timing-driven placement, however, left
one gcell edge on M3 over its adjusted capacity, again in the strip between the SRAMs, at the height of
their read-data pins. The cells there are the window's read multiplexers (OA332, OA222, AND5), about 115
cells in a 5 x 6 um window.

::

   Total           713330        196799           27.59%             0 /  1 /  1
   route: the global route overflows on 1 tracks; see 6_1_congestion.rpt

Two router-only changes were tried on this placement and did not help: 100 congestion iterations (still
1 edge over) and a smaller M3 reserve of 0.2 (2 edges over). The next run (tile-04) pads every cell by one
site in global placement, which lowers the pin density of the read multiplexers.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-02
     - tile-03
   * - Setup slack after global routing
     - -2.6 ps
     - +83.0 ps
   * - Hold slack after global routing
     - +11.7 ps
     - +12.1 ps
   * - Overflow
     - 0
     - 1
