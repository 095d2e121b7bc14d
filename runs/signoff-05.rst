signoff-05: release 1.2 from a clean checkout
=============================================

``make release`` ran once from a fresh clone of commit aae3ec1, with ``build/`` empty and the thread counts
pinned (eight for each layout stage and for synthesis, twelve for the sign-off command). It rebuilt the release
1.1 layouts of both levels from ``rtl/`` and the layout flow, held them to the digests recorded from a build of
43034eb, applied the release 1.2 patch to copies of ``rtl/`` and ``tb/``, made the metal-only change at both
levels, ran the sign-off command at each level with the 1.2 configurations and the release bars, ran the
project's own checks and built and read back the hand-off views. It took 94 minutes:

.. code-block:: text

   base: the rebuilt release 1.1 layouts equal the recorded ones (4 files)
   base: the copy with a moved cell failed, as it must
   SIGNOFF PASS tile_rev12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_rev12: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       20 of 20 items passed (each level)
   PASS  record       18 of 18 items passed (each level)
   xor: PASS, 6 layers differ, all in the list: M2 V1 V2 M3 V3 M4 (tile, then cluster)
   lef lec_tile: PASS, outline and 156 pins equal
   lef lec_cluster: PASS, outline and 184 pins equal
   metal paths: flat func slow, worst max slack 95.9 ps through the change
   metal paths: flat func fast, worst min slack 27.8 ps through the change
   spares tile: PASS
   spares cluster: PASS
   own checks: PASS
   readback: PASS

A first try, from commit c8c1b03, failed in the tile's sign-off: ``equiv`` found three
read-data registers different from the synthesized reference, and the ``WAITED`` flop without a partner. The
make call of the changed levels had inherited the exported release 1.1 ``RTL_FILES`` from the first call, so
the reference was the 1.1 RTL. The release flow now names the 1.2 files for that call (aae3ec1); nothing
else changed. The sign-off runs with ``--record`` before it (on tile-14 and cluster-14, built stage by stage)
had synthesized the reference from the 1.2 files and passed.

The layouts are tile-14 and cluster-14: the clean run's base equals tile-13 and cluster-13 by their digests,
and its stages report as those of tile-14 and cluster-14 (``8_metal: wns 95.9 hold 10.2``, ``9_metal: wns
95.2 hold 13.1``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-04 (release 1.1)
     - signoff-05 (release 1.2)
   * - Tile setup, hold slack at sign-off
     - +171.5 ps, +11.4 ps
     - +110.5 ps, +11.4 ps
   * - Cluster setup, hold slack at sign-off
     - +96.5 ps, +11.1 ps
     - +96.5 ps, +11.1 ps
   * - Worst entries of the tables: tile alone, cluster on the tile's model, flat cluster
     - +157.1 / +10.2, +95.2 / +13.1, +44.7 / +11.8 ps
     - +95.9 / +10.2, +95.2 / +13.1, +44.7 / +11.8 ps
   * - Paths through the change, worst setup at SS and hold at FF, tile alone and flat cluster
     - none
     - +95.9 ps (token-missing wire into ``WAITED``), +27.8 ps (``WAITED``'s ``QN`` into the next scan input)
   * - Insertion from the ``clk_core`` port, SS
     - 388.9 ps
     - 388.9 ps
   * - Skew within a clock, at crossings
     - 68.8 ps, 49.9 ps
     - 68.8 ps, 49.9 ps
   * - Spares used and left, tile and top
     - 0 and 288, 0 and 876
     - 11 and 277, 2 and 874
   * - Farthest logic cell from any group and from a whole group, tile and top
     - 10.54 um, 21.48 um
     - 10.54 and 16.41 um, 21.48 and 21.48 um
   * - Nets rerouted, tile and top; clock nets among them
     - none
     - 23 and 2; none
   * - Masks changed, tile and cluster
     - all (new base layers)
     - V1, M2, V2, M3, V3, M4 at both levels (``frozen`` admits M1 as well, whose shapes are unchanged)
   * - Power at the workload (typical), tile and cluster
     - 15.8 mW, 145.1 mW
     - 15.8 mW, 145.1 mW
   * - Static IR drop VDD / VSS, tile and cluster
     - 0.22% / 0.19%, 0.52% / 0.50%
     - 0.22% / 0.19%, 0.52% / 0.50%
   * - Mutants caught, all / control, tile and cluster
     - 29 / 17, 29 / 18
     - 29 / 17, 29 / 18
   * - CI, whole of ``.ci/run``
     - 18.6 minutes, alone (``runs/ci-02.rst``)
     - 23.4 minutes beside this run (``runs/ci-03.rst``), 22.8 minutes alone (``runs/ci-04.rst``)

The tile's worst setup path at sign-off is now the change's: from the instruction memory's read data through
the token check and ``eco12_token_missing``, about 75 um of wire from group 4 to group 9, into the ``WAITED``
flop. Every other path kept its slack. The cluster's figures equal those of release 1.1: the top changed in two constant
nets, and its sign-off timing reads the tile's 1.2 model.
Power and IR drop rest on the SRAMs' typical-only views and are estimates.

The change
----------

``frozen`` passed at both levels against the rebuilt 1.1 DEF: no cell added, removed, moved or resized in
the base layers (the command counts the two revision tie cells as removed and added, since one loses and one
gains its only connection), pins, pin order, outline, ports and clock trees unchanged, and every wire and
via layer outside M1 to M4 and V1 to V3 unchanged. The tile's 23 rerouted nets are the change's own: 10
new nets, 8 tapped nets that kept their wires and gained branches, and the tie, chain and revision nets that
lost a pin. The top's 2 are its revision bits. ``equiv`` proved the changed netlists equal to the synthesized
1.2 RTL, and ``rtl`` to the RTL itself, at both levels, with the ``WAITED`` flop matched to ``waited_q``.

``make metal-xor`` compared the 1.1 and 1.2 GDS files layer by layer, flat: in the tile, 84 V1, 230 M2, 64 V2,
224 M3, 89 V3 and 133 M4 shapes differ, and in the cluster with its eight tiles 676, 1,854, 518, 1,817, 722
and 1,078. Every other layer, M1 and V0 included, is equal. The same comparison failed on a copy of the 1.2
cluster GDS with one ``DECAPx10`` moved by 0.054 um (on V0, M1, the gate and the other base layers), and the
abstract comparison failed on a tile abstract with one pin shape moved. ``make metal-paths`` failed with
``clk_core`` 150 ps faster (-54.1 ps on the new path), and ``make base-check-fault`` on a base with one moved
cell.

The read-back found both abstracts placed, each GDS within its abstract, and every supply pin shape on its
level's pin layer. The tile's timing model lies within 0.7 ps (SS) and 0.3 ps (FF) of its netlist, the
cluster's within 38.0 ps (SS) and 21.0 ps (FF), pessimistic, on the east ports, as in signoff-04.

The bench passed on the 1.2 RTL and on the changed netlists (``gatesim``), and failed on the 1.1 RTL with the
1.2 bench: the ``token_waits`` run on ``WAITED`` (``read 00000000, expected 00000004``), and the ``ring`` and
``regmap`` runs on the revision (``read 1ec01108, expected 1ec01208``). Before this run, eight hand-made mutants
of the new logic (from ``ir_valid_next`` left out of the set to a set on every hold), each simulated with the
1.2 bench in a build of its own, were each caught.

Mutant survivors
----------------

The survivors are those of signoff-04, for the reasons given in signoff-03: tile 11 (a clock gate's test pin,
shift only), 98 (the memory port's response-ready register), 107 (bit 15 of the design-cycle counter) and 108
(the ring node's gap decode, equivalent by a reading of the RTL, not proved); cluster 17 (a divider clear), 93
(a response-data load) and 106 (``rx_ready_q`` loaded on the other edges). No draw landed in the new logic.

Not checked
-----------

DRC is judged on the command's sample of windows, as for every block. ``WAITED``'s set over a clear in the
same cycle is tested only with a held tile, whose bit would read 1 even if the clear won; the equivalence
checks hold the layout to the RTL's set-over-clear form. Where the model cannot decide whether a tile waits,
the bench leaves its bit unjudged and lists it. CI takes 22.8 minutes alone (ci-04), over its 20-minute aim.
