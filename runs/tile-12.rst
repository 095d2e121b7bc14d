tile-12: frozen outline
=======================

The tile's core is now a setting (``CORE_SIZE := 60.372 120.960``) in place of a size derived from each
synthesis at 48% utilization, so a change of cell area can no longer move the outline that the specification's
goal now holds (7,600 to 7,700 um2). The value is the one that tile-11 derived. The floorplan reports the
utilization that results:

::

   floorplan: core 60.372 x 120.960 um, cells 1950.8 um2, free 4082.8 um2, utilization 47.8% (start 48%)

The tile was laid out again from synthesis with the frozen outline. Its final DEF, netlist, abstract and slow
timing model are identical to those of tile-11 (the files agree byte for byte but for their header dates), so
every figure of tile-11 and of its sign-off in signoff-02 stands:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-11
     - tile-12
   * - Setup and hold at 7_final
     - +181.4 ps, +13.1 ps
     - +181.4 ps, +13.1 ps
   * - Die
     - 62.532 x 123.120 um
     - 62.532 x 123.120 um
   * - Static IR drop, VDD and VSS (flow estimate)
     - 0.64%, 0.60%
     - 0.64%, 0.60%

The tile's slack table (``make tile-slack-table``) gives +181.4 ps setup and +13.1 ps hold as worst entries,
with every one of the 25 clock pairs either timed or noted.
