signoff-13: the low-power build of release 1.3 on the link-marker sources, from a clean checkout
================================================================================================

The release was made from a fresh clone of 494e044, which holds the build's recording rows (link-record,
``runs/link-record.rst``), with ``build/`` linked to a folder that held only an earlier build of the same
layouts from bd353f6 in another clone, and the thread counts pinned (eight for each layout stage of release 1.2,
seven for the build's, twelve for the sign-off command). ``make release-lp`` made release 1.2's and 1.3's
sources and the build's patch on them, and rebuilt the stages whose inputs the fresh clone presented as newer:
the workload dumps and, after them, both levels of the low-power build, and the release 1.2 layouts beside them
in a make call of their own. It held the release 1.1 and 1.2 layouts to their recorded digests, ran the sign-off
command at both levels with the release bars, ran the build's own checks (``LP_OWN_CHECKS``), and built and read
back the hand-off views. The make call took 111 minutes. No other sign-off ran beside its two; the six-processor tile's recording run
started after the cluster's sign-off, beside the own checks:

.. code-block:: text

   base: the rebuilt release 1.1 layouts equal the recorded ones (4 files)
   base: the copy with a moved cell failed, as it must
   final: the rebuilt release 1.2 layouts equal the recorded ones (4 files)
   final: the copy with a moved cell failed, as it must
   SIGNOFF PASS tile_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_lp: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s   (each level)
   PASS  frozen       4 of 4 items passed, 231 s   (cluster)
   scan shift: the tile with a closed inserted gate failed, as it must
   reset x gates: PASS (synth, final)
   spares tile: farthest logic cell 8.50 um from a whole group (plan limit 15 um, _23408_, 35 of 35 groups whole)
   spares cluster: farthest logic cell 16.97 um from a whole group (plan limit 25 um, _19467_, 88 of 88 groups whole)
   lef lec_tile: PASS, outline and 156 pins equal in build/eco/tile/results/lec_tile.lef and build/lp/tile/results/lec_tile.lef
   lef lec_cluster: PASS, outline and 184 pins equal in build/eco/cluster/views/lec_cluster.lef and build/lp/cluster/views/lec_cluster.lef
   abstract: the cluster abstract with a moved pin failed, as it must
   gate balance: PASS
   lockstep instr_mem: 500184 cycles compared, 500184 with 1.2 known, 0 mismatches, PASS
   lockstep emem: 399996 cycles compared, 399919 with 1.2 known, 0 mismatches, PASS
   synthesis: the build without gates stopped, as it must
   own checks: PASS
   readback: case values of the resolved constraints PASS
   readback: PASS

The clean run's final DEF of each level (``build/lp/tile/results/7_final.def``, ``build/lp/cluster/results/8_eco.def``)
equals that of the working checkout, on which link-record wrote the rows of ``runs/signoff.csv``, byte for byte.
The cluster is cluster-44.

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power build on 1.2 (signoff-07)
     - Low-power build on 1.3 with the link-marker repair (signoff-13)
   * - Setup / hold, tile (sign-off, SS and FF, both modes)
     - +105.7 / +12.8 ps
     - +86.6 / +15.0 ps
   * - Setup / hold, cluster
     - +111.4 / +11.7 ps
     - +84.8 / +10.0 ps
   * - Clock-pair tables: tile alone, cluster on the tile's model, flat cluster (worst setup at SS / hold)
     - +87.9 / +13.3, +73.4 / +11.9, +63.5 / +11.9 ps
     - +74.6 / +16.2, +46.7 / +10.3, +38.8 / +10.3 ps
   * - Insertion from the ``clk_core`` port (SS), skew within ``clk_core`` (``func``, ``shift``)
     - 468.1 ps, 63.1 and 74.4 ps
     - 472.8 ps, 62.3 and 63.7 ps
   * - Cells of the cluster with its tiles: RVT, LVT, SLVT (share)
     - 145,064, 3,264, 1,048 (0.7%)
     - 147,809, 3,187, 765 (0.5%)
   * - Power at the workload, tile / cluster (typical corner, estimate)
     - 11.570 / 105.941 mW
     - 11.680 / 107.799 mW
   * - Static IR drop, tile / cluster
     - 0.16% / 0.38%
     - 0.31% / 0.38%
   * - Mutants caught, all / control, tile and cluster
     - 29 / 16, 28 / 18 (of 30 and 20)
     - 29 / 16, 28 / 18 (of 30 and 20)

The signoff-07 column is taken from that run's record. The flat and model tables are those of ``make
cluster-flat-timing`` and ``make cluster-model-timing`` in this run; the skew in ``shift`` is the cluster's with
every gate open. The read-back found the tile's model within 0.8 ps of its netlist and parasitics, and the
cluster's within 57.8 ps at SS and 30.1 ps at FF, pessimistic, on ``east_out_credit`` and the east outputs, whose
forwarded clock a model cannot carry. The resolved constraints hold ``scan_en`` and ``test_mode`` at 0 in both
``func`` files and at 1 in both ``shift`` files (the cluster files the eight tile pins besides).

The mutant survivors are those of the recording runs: tile 12 (a divider gate's test pin at 0), 94 (the first
clock after reset in an instruction SRAM's gate, answered by ``make lp-rtl-lockstep``), 99, 108 and 109; cluster
6 (the same SRAM gate term), 17 (a divider's clear term), 93 and 104 (the net edge as the condition of a tile's
response data and receive-ready loads).

Not run in this release: the antenna check, which the kit does not support (N/A), and the ``faults`` and
``rebuilt`` checks, for which the configurations list nothing. The workload dumps and the layouts were rebuilt by
the make call because the build's rules for them read the dates of their sources (listed under *Open items* in
the README); the rebuilt DEFs equal the recorded ones.
