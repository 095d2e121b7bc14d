tile-13: spare cells and the revision field
===========================================

The RTL gained a revision field in ``TILE_INFO`` (bits 15:8, 0x11 for release 1.1), each bit from a tie cell
under ``dont_touch``. Synthesis keeps the eight tie cells and folds nothing into the read logic, and the tile
came out at 13,610 cells against 13,659 before, because the constant bits of ``TILE_INFO`` no longer pass
through the read multiplexer's logic. The floorplan's starting utilization is 47.6%:

::

   floorplan: core 60.372 x 120.960 um, cells 1942.0 um2, free 4082.8 um2, utilization 47.6% (start 48%)

After the first global placement, 20 spare groups of 14 cells were placed fixed on the 15 um grid, one in every
grid square that holds logic, and each revision bit got the other tie cell abutting it:

::

   spares: spare_13 at 36.77 53.19 um, 14 cells, flops on clk_ring
   spares: 20 groups, 280 cells, pitch 15 um
   spares: 8 revision bits, each with the other tie cell beside it

The groups cover the south band in four columns and the logic column in two. The two groups nearest the ring
node (spare_13 and spare_14) have their flops on ``clk_ring``. A first trial left the new cells' supply pins
unconnected until the router's stages, which the floorplan check of the placed tile failed (576 loose supply
pins); the insertion now connects them.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-12
     - tile-13
   * - Setup and hold at 7_final
     - +181.4 ps, +13.1 ps
     - +157.1 ps, +10.2 ps
   * - Worst entries of the slack table (``make tile-slack-table``)
     - +181.4 ps, +13.1 ps
     - +157.1 ps, +10.2 ps
   * - Cells after synthesis
     - 13,659
     - 13,610
   * - Cells in the layout, without fill, decap and tap cells
     - 15,183
     - 15,498, of them 288 spares (1.86%)
   * - Utilization after layout, with and without the spares
     - 51.3% (2,093.8 um2 in signoff-03, no spares)
     - 52.1%, 51.2%
   * - Chain lengths, ``clk_core`` and ``clk_ring``
     - 1,910 and 70
     - 1,946 and 74
   * - Global-route overflow at the end, router violations
     - 0, 0
     - 0, 0

``make spare-check`` passed on 7_final: every one of 15,210 logic cells lies within 10.54 um of a group (the
plan allows 15 um), and the tie, chain and revision rules hold. The setup figure moved by 24 ps because the
placement changed around the fixed groups; spares take no part in any functional path. Hold stays above the
flow's 10 ps margin. Utilization is cell area over the core less the SRAMs and their halos (4,082.8 um2), as
at the floorplan.
