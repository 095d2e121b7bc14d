cluster-09: the cluster on tile-10
==================================

The cluster RTL gained the neighbor barrier (cycle markers on the west and east links, a local parity in the
barrier), the memories' cycle order (a marker parity per tile in the arbiter) and the initial credit wait of
both link ports. It was laid out with the views of tile-10, with no change of settings.

The global route left six edges over capacity, each in a cell that a tile outline cuts at its clock pin,
with free tracks there, as in earlier runs; the detailed route and the ECO stage ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-08
     - cluster-09
   * - Setup and hold at 7_final, func
     - +83.8 ps, +13.9 ps
     - +146.8 ps, +14.5 ps
   * - Hold at 8_eco, shift
     - +14.2 ps
     - +14.5 ps
   * - Global route overflow, router violations
     - 0, 0
     - 6, 0
   * - Flat worst setup, worst hold (``make cluster-flat-timing``)
     - +43.3 ps, +10.6 ps
     - +65.0 ps, +11.6 ps
   * - Insertion from the clk_core port, SS
     - 395.0 ps
     - 410.7 ps
   * - Skew within clk_core, at crossings, func and shift
     - 51.1 ps, 40.7 ps
     - 64.5 ps, 54.1 ps
   * - SLVT share
     - 0.5%
     - 0.4% of 143,540 cells
   * - Scan chains (cluster, clk_core and clk_ring)
     - 19,608 and 633
     - 19,735 and 633

The flat worst setup path ends at ``u_tile_0/u_net_port/read_ptr_q[2]``. The flat view has no ``clk_net``
inside the tiles, because the tiles' generated clock is defined on their own gate pins, so these four
registers are timed against one ``clk_core`` period, which is pessimistic. The slack table of the flat run is
all positive in both modes and corners, and so is the tile's own table (``make tile-slack-table``). The
project's own checks (``make own-checks``: floorplan and scan check, both slack tables, scan shift through every
chain, divider phase, four-state reset, clock and area targets) all passed on tile-10 and cluster-09. Sign-off
has not yet run on this layout.
