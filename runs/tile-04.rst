tile-04: padded placement, first routed tile
============================================

Global placement now counts one site of room on each side of every cell. The read multiplexers in the strip
spread, and setup slack after global routing rose from +83.0 ps to +149.4 ps, but one gcell edge on M3 was
still one track over its adjusted capacity, at (27.9, 51.9) um in the strip. The router reported free
tracks there. With the global router's reserve lowered from 0.25 to 0.2 of each layer the same placement
routed globally without overflow, and the detailed route closed in eight iterations.

::

   [INFO DRT-0199]   Number of violations = 1868.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.
   7_final: wns 174.3 hold 12.3 tns 0.0
   7_final: slow clk_core mean arrival 184.1
   7_final: slow clk_net mean arrival 185.9

GDS, LEF abstract and the three timing models were written, and the own check passed on the final
database. This layout still had ``tile_id`` at a delay of 0, which sign-off's early run refuses (a port's
``max`` must be above 0), so it was rebuilt in tile-05.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-03
     - tile-04
   * - Setup slack after global routing
     - +83.0 ps
     - +151.0 ps
   * - Overflow
     - 1
     - 0
   * - Router violations
     - not routed
     - 0
   * - Final setup and hold slack
     - not routed
     - +174.3 ps, +12.3 ps
   * - Design area, macros included
     - 4,911 um2
     - 4,924 um2
