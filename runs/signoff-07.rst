signoff-07: the low-power build of release 1.2 from a clean checkout
====================================================================

``make release-lp`` ran once from a fresh clone of commit ae4d724, with ``build/`` empty and the thread counts
pinned (eight for each layout stage of release 1.2, seven for the low-power build's, twelve for the sign-off
command). It made release 1.2's sources and the low-power patch on them, rebuilt the release 1.2 layouts in one
make call and the low-power layouts in another beside it, held the 1.2 layouts to their recorded digests, ran
the sign-off command on both levels of the low-power build with the release bars, ran the project's own checks,
and built and read back the hand-off views. It took 58 minutes:

.. code-block:: text

   base: the rebuilt release 1.1 layouts equal the recorded ones (4 files)
   base: the copy with a moved cell failed, as it must
   final: the rebuilt release 1.2 layouts equal the recorded ones (4 files)
   final: the copy with a moved cell failed, as it must
   SIGNOFF PASS tile_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_lp: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  power        4 of 4 items passed (tile 11.570 mW, cluster 105.941 mW)
   PASS  record       18 of 18 items passed (each level)
   PASS  frozen       4 of 4 items passed (cluster: pins, pin order, outline, ports against the 1.2 DEF)
   lef lec_tile: PASS, outline and 156 pins equal
   lef lec_cluster: PASS, outline and 184 pins equal
   scan shift: the tile with a closed inserted gate failed, as it must
   reset x gates: PASS (synth, final)
   gate balance: PASS
   lockstep instr_mem: 500184 cycles compared, 500184 with 1.2 known, 0 mismatches, PASS
   lockstep emem: 399996 cycles compared, 399919 with 1.2 known, 0 mismatches, PASS
   synthesis: the build without gates stopped, as it must
   own checks: PASS
   readback: PASS

The layouts are tile-24 and cluster-24: the clean run's final DEF of each level equals that of the build on which
the configurations were recorded, byte for byte.

One earlier try from 1f5cdb9 stopped in the tile's synthesis stamp, which hashed the workload dump before any
rule had made it; ae4d724 makes the stamp wait for the dump, and nothing else changed.

Against release 1.2
-------------------

Power at the workload, typical corner, from the sign-off command's power check (``make GRADE=lp
lp-power-table``; release 1.2's split from lp-base, whose totals equal signoff-05's):

.. list-table::
   :header-rows: 1

   * - Component (mW)
     - Tile, signoff-05
     - Tile, signoff-07
     - Cluster, signoff-05
     - Cluster, signoff-07
   * - total
     - 15.758
     - 11.570 (-26.6%)
     - 145.143
     - 105.941 (-27.0%)
   * - internal / switching / leakage
     - 6.838 / 0.659 / 0.261
     - 2.713 / 0.594 / 0.263
     - top alone: 7.518 / 1.031 / 0.528
     - top alone: 2.034 / 0.796 / 0.550
   * - clock / sequential / combinational
     - 0.861 / 2.012 / 0.050
     - 0.869 / 1.649 / 0.028
     - top alone: 1.414 / 2.432 / 0.138
     - top alone: 1.130 / 1.554 / 0.135
   * - macro (SRAM figures of the specification included; the cluster's with its eight tiles)
     - 12.836
     - 9.024
     - 15.093 (top alone)
     - 103.122

.. list-table:: Largest savings by unit (mW)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Low-power build
     - Change
   * - tile ``u_instr_mem`` (two SRAMs, their gates and the gates' registers)
     - 4.836
     - 1.041
     - -3.795 in each tile
   * - top ``u_emem``
     - 5.768
     - 1.202
     - -4.566
   * - top ``u_xbar``
     - 1.093
     - 0.443
     - -0.650
   * - top, tree and other flattened logic
     - 1.612
     - 1.335
     - -0.277
   * - top ``u_west_gearbox``
     - 0.292
     - 0.088
     - -0.203
   * - tile ``u_mem_port``, ``u_window``, ``u_net_port``
     - 0.187, 0.657, 0.152
     - 0.046, 0.537, 0.057
     - -0.141, -0.120, -0.095 in each tile

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-05 (release 1.2)
     - signoff-07 (low-power build)
   * - Registers behind inserted gates, tile / top
     - none
     - 426 of 1,994 (21%) behind 52 gates / 1,638 of 4,534 (36%) behind 59 gates
   * - Gates ahead of SRAMs, tile / top
     - none
     - 2 / 4, each ``ICGx5``
   * - Inserted gates by size, tile / top
     - none
     - ``ICGx1`` 11, ``ICGx2`` 41 / ``ICGx1`` 40, ``ICGx2`` 19
   * - Clock tree buffers and their power, tile / top alone
     - 103, 0.860 mW / 300, 1.411 mW
     - 166, 0.843 mW / 574, 1.116 mW
   * - Tile setup, hold slack at sign-off
     - +110.5 ps, +11.4 ps
     - +105.7 ps, +12.8 ps
   * - Cluster setup, hold slack at sign-off
     - +96.5 ps, +11.1 ps
     - +111.4 ps, +11.7 ps
   * - Worst entries of the clock-pair tables, setup / hold: tile alone, cluster on the tile's model, flat
     - +95.9 / +10.2, +95.2 / +13.1, +44.7 / +11.8 ps
     - +87.9 / +13.3, +73.4 / +11.9, +63.5 / +11.9 ps
   * - Insertion from the ``clk_core`` port, SS
     - 388.9 ps
     - 468.1 ps
   * - Skew within ``clk_core`` (``func``, ``shift``), at crossings
     - 68.8 ps, 49.9 ps
     - 63.1 ps, 74.4 ps, 46.0 ps
   * - Gated to free registers, gap of the means, worst of every level, mode and corner
     - (no inserted gates)
     - 10.5 ps (limit 50 ps)
   * - Cells of the cluster with its tiles: RVT, LVT, SLVT (share)
     - 141,292, 4,486, 840 (0.6%)
     - 145,064, 3,264, 1,048 (0.7%)
   * - Cell area of the cluster with its tiles: RVT, LVT, SLVT
     - 19,944.3, 499.2, 95.4 um2
     - 20,519.6, 319.2, 194.5 um2
   * - Tile cells, SLVT share
     - 15,498, 0.4%
     - 15,437, 0.3%
   * - Tile utilization at the floorplan, at placement, after layout with the spares
     - 47.6%, 50.9%, 52.1%
     - 48.0%, 51.7%, 53.1%
   * - Static IR drop, tile / cluster
     - 0.22% / 0.52%
     - 0.16% / 0.38%
   * - Spares, tile / top: groups, farthest logic cell from a whole group
     - 20 groups, 10.54 um / 62 groups, 21.48 um (release 1.1's layouts)
     - 36 groups, 8.63 um / 83 groups, 21.68 um
   * - Mutants caught, all / control, tile and cluster
     - 29 / 17, 29 / 18
     - 29 / 16, 28 / 18

The skew in ``shift`` (74.4 ps) is the cluster's, with every gate open and the tiles' registers included.

The read-back found the tile's model within 0.8 ps of its netlist and parasitics at SS and 0.4 ps at FF, and the
cluster's within 58.7 ps at SS and 32.5 ps at FF, pessimistic, on the east outputs, whose forwarded clock a model
cannot carry (38.0 and 21.0 ps in signoff-05).

Mutant survivors
----------------

The patched sources draw their own mutants. Tile 94 and cluster 6 are new: the term of an instruction SRAM's gate
for the first clock after reset (``!read_q``) stuck at 0. From the bench's unknown start the gate's enable is X at
that clock, the SRAM is clocked anyway, and no run of the bench can see the difference. ``make lp-rtl-lockstep``
starts the patched copy from the power-up values that close the gate and fails when the term is dropped
(``instr_mem_no_reset_read``), so the test that answers this survivor stands outside the locked bench. The
other survivors are of the kinds that release 1.2 left: tile 12 (a divider gate's test pin at 0), 99
(response-ready inverted), 108 (bit 15 of the cycle counter) and 109 (the ring's gap decode), cluster 18 (a
divider's clear term), 93 and 105 (the net edge as the condition of a tile's response data and receive-ready
loads).

Not run here: the proofs of ``make survivors``, which stand on release 1.2's sources, and ``make grade-paths``
and ``make tile-budget``, which are the 1 GHz grade's.
