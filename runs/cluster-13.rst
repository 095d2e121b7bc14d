cluster-13: spare cells, the revision field and supply pins on M7 alone
=======================================================================

The cluster was laid out again from synthesis on the views of tile-13. The ring master's ``INFO`` register
gained the revision field (bits 15:8) from eight tie cells, and 62 spare groups stand on the 30 um grid over
the band, one in every grid square that holds logic:

::

   spares: 62 groups, 868 cells, pitch 30 um
   spares: 8 revision bits, each with the other tie cell beside it

The band is sparse, so nearly every square holds some logic and the spares come to 3.87% of the top's cells
but only 113.3 um2. The two groups nearest the ring master have their flops on ``clk_ring``.

The power grid stage now keeps supply pins on M7 alone. pdngen had also pinned the band's M1 and M2 rails and
M6 straps where they meet the die edge:

::

   pdn: removed 2924 supply pin shapes off M7

The final DEF and the abstract now hold 61 supply pin shapes, all on M7, and the abstract writer's output had
nothing left to move:

::

   supply pins: lec_cluster VDD keeps 33 shapes on M7
   supply pins: lec_cluster VSS keeps 28 shapes on M7

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-12
     - cluster-13
   * - Setup and hold at 7_final, func
     - +104.7 ps, +11.7 ps
     - +99.7 ps, +11.9 ps
   * - Hold at 8_eco, shift
     - +11.7 ps
     - +13.1 ps
   * - Cluster on the tile's model (``make cluster-model-timing``), worst entries
     - +104.7 ps, +11.7 ps
     - +95.2 ps, +13.1 ps
   * - Flat worst setup and hold (``make cluster-flat-timing``)
     - +65.8 ps, +11.7 ps
     - +44.7 ps, +11.8 ps
   * - Insertion from the ``clk_core`` port, SS
     - 393.4 ps
     - 388.9 ps
   * - Skew within a clock, at crossings
     - 71.0 ps, 52.9 ps
     - 68.8 ps, 49.9 ps
   * - Top's cells in the layout, without fill, decap and tap cells
     - about 22,000
     - 22,634, of them 876 spares (3.87%)
   * - Chain lengths, whole cluster
     - 19,735 and 633
     - 20,143 and 669
   * - Global-route overflow at the end of both routes, router violations
     - 0, 0
     - 0, 0
   * - Supply pin shapes in the DEF and abstract
     - 61 on M7, 1,300 on M1, 1,300 on M2, 324 on M6
     - 61 on M7

The flat worst setup path is the west port's ``west_in_valid`` into ``u_west_gearbox/in_valid_q``, which the
cluster's port budget bounds; it moved by 21 ps with the placement of the band, not through a spare.
``make spare-check`` passed on 8_eco: every one of 21,758 logic cells of the top lies within 21.48 um of a
group (the plan allows 25 um).
