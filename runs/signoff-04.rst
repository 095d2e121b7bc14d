signoff-04: release 1.1 from a clean checkout
=============================================

``make release`` ran once from a fresh clone of commit 43034eb, with ``build/`` empty and the thread counts
pinned (eight for each layout stage and for synthesis, twelve for the sign-off command). It synthesized and
laid out the tile and the cluster from RTL to GDS with the spare cells and the revision registers, ran the
sign-off command at each level with the release bars, ran the project's own checks and built and read back
the hand-off views. It took 73 minutes. Both levels signed off, with nothing on the pending lists:

.. code-block:: text

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   spares tile: PASS
   spares cluster: PASS
   own checks: PASS
   readback: PASS

The layouts are those of tile-13 and cluster-13: the clean run's final tile DEF and slow model equal the
stage-by-stage build's, and the cluster's stage reports match from synthesis to the ECO round
(``7_final: wns 99.7 hold 11.9``, ``8_eco: wns 2333.5 hold 13.1``).

The record check compared this run's figures with those of tile-13 and cluster-13 in ``runs/signoff.csv``.
The cluster's power there was still that of signoff-03 (144.0 mW, within 2% of this run's 145.1 mW), and the
file now holds this run's figure.

Later commits change the spare check and CI, not the design: a metal-only change can name the spares that it
uses, each revision bit needs exactly one of its two tie cells connected, and CI checks the tile's spares on
its legal placement. The check of the final commit passed on this run's databases of both levels.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03 (release 1.0)
     - signoff-04 (release 1.1)
   * - Tile setup, hold slack at sign-off
     - +190.9 ps, +12.5 ps
     - +171.5 ps, +11.4 ps
   * - Cluster setup, hold slack at sign-off
     - +129.7 ps, +10.7 ps
     - +96.5 ps, +11.1 ps
   * - Worst entries of the tables: tile alone, cluster on the tile's model, flat cluster
     - +181.4 / +13.1, +104.7 / +11.7, +65.8 / +11.7 ps
     - +157.1 / +10.2, +95.2 / +13.1, +44.7 / +11.8 ps
   * - Insertion from the ``clk_core`` port, SS
     - 393.4 ps
     - 388.9 ps
   * - Skew within a clock, at crossings
     - 71.0 ps, 52.9 ps
     - 68.8 ps, 49.9 ps
   * - Tile cells in the layout, without and with the spares
     - 15,183
     - 15,210, 15,498 (288 spares, 1.86%)
   * - Top cells in the layout, without and with the spares
     - about 22,000
     - 21,758, 22,634 (876 spares, 3.87%)
   * - Flat cluster cells
     - 143,438
     - 146,618
   * - Die area, tile and cluster (frozen outlines)
     - 7,698.9 um2, 118,817 um2
     - 7,698.9 um2, 118,817 um2
   * - Tile utilization at the floorplan, after layout with and without the spares
     - 47.8%, 51.3% (no spares)
     - 47.6%, 52.1% and 51.2%
   * - Power at the workload (typical), tile and cluster
     - 15.6 mW, 144.0 mW
     - 15.8 mW, 145.1 mW
   * - Static IR drop VDD / VSS, tile and cluster
     - 0.22% / 0.19%, 0.51% / 0.50%
     - 0.22% / 0.19%, 0.52% / 0.50%
   * - Mutants caught, all / control, tile and cluster
     - 29 / 17, 29 / 18
     - 29 / 17, 29 / 18
   * - Bench runs, lines and branches covered
     - 12, 100% / 100%
     - 12, 100% / 100%
   * - Chain lengths of the whole cluster
     - 19,735 and 633
     - 20,143 and 669
   * - Supply pin shapes of the cluster's abstract
     - 61 on M7, 1,300 on M1, 1,300 on M2, 324 on M6
     - 61 on M7
   * - CI, whole of ``.ci/run``
     - 18.5 and 20.4 minutes
     - 18.6 minutes (``runs/ci-02.rst``)

The tile without spares counts every cell of the layout but fill, decap, tap and spare cells, and the utilization
is cell area over the core less the SRAMs and their halos (4,082.8 um2). The slack fell at both levels with the
new placements around the fixed spare groups; no spare takes part in a functional path. The cluster's worst setup
path at sign-off is the west port's ``west_in_valid`` into ``u_west_gearbox/in_valid_q`` under its input budget.
The tile's power rose by 0.13 mW. Power and IR drop rest on the SRAMs' typical-only views and are estimates.

Spares, revision and read-back
------------------------------

``make spare-check`` passed at both levels: every logic cell of the tile lies within 10.54 um of a spare
group (limit 15 um) and every one of the top within 21.48 um (limit 25 um), every data input of a spare is on a
tie cell, every spare flop is on its domain's clock, on ``scan_en`` and in a chain, and every revision bit
has its other tie cell abutting. ``make spare-check-fault`` failed a damaged copy of the tile on each of its
four damages (a spare input moved onto ``scan_en``, a spare flop taken off its chain, every group but one
removed, a revision spare removed).

The read-back found every supply pin shape of both abstracts on the level's pin layer (46 on M6 in the tile,
61 on M7 in the cluster). The same read-back failed on the release 1.0 cluster abstract, with 650 M1, 650 M2
and 162 M6 shapes of each supply net off M7, and ``make handoff-readback-fault`` failed a copy of the
abstract with one M2 supply shape added. The tile's timing model lies within 0.6 ps (SS) and 0.3 ps (FF) of
its netlist, the cluster's within 38.0 ps (SS) and 21.0 ps (FF), pessimistic, on the east ports.

The bench's ``regmap`` run reads revision 1.1 in every tile and the top, and failed on copies of the RTL with
revision 1.2 in either level. The ``credits`` run's probe measured 44 one-flit and 43 two-flit words at
exactly 2 and 3 ``clk_link`` cycles, and failed on a copy of the east gearbox with one cycle of credit delay
and on one that credits a two-flit word after its first flit. Those runs on mutated copies were made with the
sign-off command's own simulation build, pointed at the copies.

Mutant survivors
----------------

The survivors are of the same kinds as in signoff-03, for the reasons given there: tile 11 (a clock gate's test
pin, shift only), 98 (the memory port's response-ready register), 107 (bit 15 of the design-cycle counter) and
108 (the ring node's gap decode, equivalent by a reading of the RTL, not proved); cluster 17 (a divider clear),
93 (a response-data load) and 106 (``rx_ready_q`` loaded on the other edges).

Not checked
-----------

DRC is judged on the command's sample of windows (36 of 91 and 247 of 1,232), as for every block. The spares
are checked for their place and connections, but no metal-only change has been made on this layout, so their
use is planned, not tried. A run of the sign-off command with ``--only power`` at the cluster counts each tile
at its Liberty view's power (none) unless the tile's whole run of the same build is in ``build/signoff/tile``,
so cluster power figures come from whole runs only.
