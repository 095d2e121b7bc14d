tile-15 and tile-16: the tile at 1 GHz
======================================

Before any new layout, tile-14, the signed-off 1.2 tile, was timed at 1 GHz by static timing alone with the
grade's constraints (``make grade-paths-rev12``). Twenty-one endpoints missed setup at SS: the 1.2 change's
SRAM read into the ``WAITED`` spare flop by 75.3 ps, and twenty window registers into the memory request and
send queue by up to 14.1 ps. Hold at FF met by 10.2 ps.

tile-15 builds the tile from the 1.2 sources with ``make GRADE=1ghz tile``: synthesis at the 1.0 ns period with
release 1.2's settings, and the release flow with the grade's constraints and its spare plan (a second AO22 in
every group, groups 12 um apart). Synthesis gave 1,924.9 um2 of cells against tile-13's 1,942.0, 47.1% of
the free core at the floorplan. Timing met at every stage:

::

   2_floorplan: wns 117.8 hold -18.5 tns 0.0
   4_2_place: wns 47.9 hold 0.1 tns 0.0
   5_cts: wns 40.4 hold 10.8 tns 0.0
   6_1_groute: wns 37.3 hold 10.2 tns 0.0
   6_2_route: wns 45.4 hold 12.4 tns 0.0
   7_final: wns 45.3 hold 12.4 tns 0.0

Global routing had no overflow, and the detailed route no violation. A trial sign-off on tile-15 passed every
check but ``record``, which had no row yet: setup +50.1 ps, hold +12.0 ps, bench 16 of 16 at 1.0 ns.

The flat cluster on tile-15 (cluster-18) then missed by 17.3 ps on the scan input's path into tile 0, most of
it inside the tile, where two RVT hold cells behind the scan input's port buffer took 88 ps at SS. tile-16
adds the grade's hold-cell stage (``7_trim``) on ``scan_in[0]``:

::

   trim: scan_in[0], 2 cells out, 4 BUFx4f_ASAP7_75t_SL in, hold slack at FF 24.5 ps to 22.4 ps
   7_trim: wns 45.3 hold 12.4 tns 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-14 at 1 GHz (timing only)
     - tile-16
   * - Setup at SS / hold at FF, flow's report
     - -75.3 / +10.2 ps
     - +45.3 / +12.4 ps
   * - Cells, SLVT share (``make vt-table``)
     - 15,498, 0.4%
     - 15,572, 0.6%
   * - Spares: groups, cells, farthest logic cell from a whole group
     - 20 groups, 288 cells (16.41 um once 11 are used)
     - 33 groups, 503 cells, 8.36 um
   * - Utilization at placement, after layout with the spares
     - 50.9%, 52.1%
     - 50.8%, 52.5%

The tile's pins and outline equal tile-14's (``make grade-abstract``). Nothing went unchecked here that the
sign-off run checks.
