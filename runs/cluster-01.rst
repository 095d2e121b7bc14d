cluster-01: first cluster on the real RTL
=========================================

The cluster RTL was synthesized with the tile taken from its slow timing view, then laid out against the
tile's first routed views (tile-04, copied into build/cluster/tile by ``make cluster-tile-views``).
Synthesis gave 14,994 cells with 4,463 registers. The tile's abstract is 62.478 x 122.850 um, smaller
than the planned 66 x 132 um core, so the derived die is 272.430 x 435.780 um and the band is 184.7 um
tall, with 5.8 um channels.

Global routing left three gcell edges over capacity, all at the tile edges where the clock leaf nets
reach the tiles' clock pins, and all with free tracks. Lowering the routing adjustment from 0.25 to 0.1
changed nothing there, so the cluster starts the detailed route with that overflow. The detailed route
ended with no violation.

::

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   Total          9542498        484263            5.07%             1 /  1 /  3

The clock step put the dividers and bypass delays on the port net ahead of the root buffer. The divided
trees came out later than the core tree (clk_net 438 ps and clk_link 398 ps against 394 ps at the slow
corner, by estimate), so no delay buffer was added.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-01
   * - Setup and hold slack at 7_final (flow, tiles by Liberty)
     - +155.5 ps, +14.9 ps
   * - Flat setup and hold, worst over modes and corners
     - +131.7 ps, +4.6 ps
   * - Clock insertion from clk_core, slow, func and shift
     - 420.8 ps, 378.8 ps
   * - Skew within clk_core, func and shift
     - 36.2 ps, 75.6 ps
   * - Skew within clk_net and clk_link, func
     - 56.1 ps, 7.6 ps
   * - Worst skew at core and divided-clock crossings, func and shift
     - 66.5 ps, 52.2 ps
   * - SLVT share
     - 0.6%
   * - Utilization of the band, of the flat cluster
     - 6.2%, 24.2%

Every entry of the slack table (build/cluster/flat/slack_table.txt) is positive. Not yet checked on this
run: sign-off's early run of the constraints, the static IR drop with the sources that model the chip's
grid, and DRC on the GDS.
