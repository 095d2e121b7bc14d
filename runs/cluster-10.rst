cluster-10: the cluster on tile-11
==================================

The cluster was laid out again on the views of tile-11, whose M5 straps keep clear of the SRAM pin columns
(the M4.S.2 fault that sign-off's DRC found in cluster-09). The band's M5 straps follow the same offset, which
keeps them 0.38 um or more from the pin columns of the four memory SRAMs. Synthesis gave 15,500 cells of the
top's own. The global route again left six edges over capacity, each where a tile outline cuts a cell at the
tile's clock pin, with free tracks there; the detailed route and the ECO stage ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-09
     - cluster-10
   * - Setup and hold at 7_final, func
     - +146.8 ps, +14.5 ps
     - +149.5 ps, +13.6 ps
   * - Hold at 8_eco, shift
     - +14.5 ps
     - +13.6 ps
   * - Global route overflow, router violations
     - 6, 0
     - 6, 0
   * - Flat worst setup, worst hold (``make cluster-flat-timing``)
     - +65.0 ps, +11.6 ps
     - +95.3 ps, +13.1 ps
   * - Tile alone, worst setup and hold (``make tile-slack-table``)
     - +143.2 ps, +11.3 ps
     - +181.4 ps, +13.1 ps
   * - Insertion from the clk_core port, SS
     - 410.7 ps
     - 390.0 ps
   * - Skew within clk_core, at crossings, func and shift
     - 64.5 ps, 54.1 ps
     - 56.4 ps, 41.6 ps
   * - SLVT share
     - 0.4% of 143,540 cells
     - 0.6% of 143,207 cells
   * - Utilization: top, tile, flat cluster
     - 6.5%, 57.2%, 24.4%
     - 6.4%, 57.3%, 24.4%

Every entry of both slack tables is positive in both modes and corners, and the project's own checks (``make
own-checks``) all passed on tile-11 and cluster-10.

cluster-11 is the same flow on the same tile after a change of two comments in the gearboxes' RTL. Its
synthesis, layout and every figure above came out the same, and it is the layout that signoff-02 signed off.
