cluster-03: the tile without a divider, and one delay for the whole core family
===============================================================================

The tile views were taken again (tile-08 of 08:21). The tile has lost its own divider: its flit logic now
runs on clk_core, enabled on net edges. Its abstract is 62.370 x 122.580 um, so the derived die shrank to
271.026 x 433.620 um, with a band of 183.1 um and channels of 5.5 um.

With the tile's registers all on clk_core, the crossbar's clk_net registers meet them directly, and the
clk_net tree came out about 44 ps after the core tree (423 ps against 379 ps at the slow corner, by
estimate). The clock step could only hold divided trees back, so the flat crossing skew rose to 76 ps. It
now holds back each tree of the core family, the core tree behind its root buffer included, to the latest
of them. BUFx2 delay cells overshot on the core tree's 130 um trunk (55 ps from one cell), so the delay
cell is now BUFx4f.

::

   clock: clk_core held back by 2 buffers, mean arrival 378.9 ps to 425.3 ps, latest tree 423.4 ps
   clock: clk_link held back by 2 buffers, mean arrival 399.1 ps to 424.9 ps, latest tree 423.4 ps
   clock: clk_net held back by 0 buffers, mean arrival 423.4 ps to 423.4 ps, latest tree 423.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-02
     - cluster-03
   * - Setup and hold at 7_final, func
     - +120.8 ps, +11.0 ps
     - +39.8 ps, +13.6 ps
   * - Hold at 8_eco, shift (hold buffers added)
     - +10.4 ps (902)
     - +13.6 ps (597)
   * - Flat worst setup, worst hold
     - +44.5 ps, +12.3 ps
     - +62.1 ps, +10.8 ps
   * - Insertion, func and shift
     - 417.3 ps, 412.3 ps
     - 419.4 ps, 419.4 ps
   * - Skew within clk_core, func and shift
     - 38.7 ps, 80.0 ps
     - 48.2 ps, 48.2 ps
   * - Worst crossing skew, func and shift
     - 33.4 ps, 52.3 ps
     - 33.2 ps, 31.0 ps
   * - Static drop estimate, VDD and VSS
     - 0.95%, 1.43%
     - 0.78%, 1.38%
   * - Router violations, global route overflow
     - 0, 1
     - 0, 2

The worst functional path is now the tile's scan output (408 ps from u_tile_7's clock pin in its timing
view) to the scan_out[0] port, which carries the west port's 765 ps budget in func. It is met by 39.8 ps.
