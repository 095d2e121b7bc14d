rev13-signoff: the other builds on release 1.3, recording runs and own checks
=============================================================================

Whole sign-off runs with ``--record`` wrote each build's rows of ``runs/signoff.csv`` on its release 1.3 layouts,
one run at a time, at twelve threads (``make GRADE=X SIGNOFF_FLAGS=--record signoff-tile signoff-cluster``). The
project's own checks of each build ran beside them (``make GRADE=X own-checks`` with the build's list, less
``lp-power-table``, which reads the low-power sign-off reports). None of these runs applies the release bars,
which need a run of their own against the recorded rows; the release runs from a clean checkout were not made.

Spare groups beside the logic
-----------------------------

The first own checks of the low-power and six-processor clusters on 1.3 failed the spare check:

::

   spares cluster: FAIL: every one of 26221 logic cells within 25 um of a group (farthest 32.98 um, load_slew4709)
   spares cluster: FAIL: every one of 22112 logic cells within 25 um of a group (farthest 29.35 um, rebuffer2928)

Groups are placed at the center of every grid square that holds logic after the first global placement. In
the low-power cluster the incremental placement after the spares moved east gearbox flops into an empty
square at the east edge (254 to 257 um, 285 um), and repair put their slew buffer beside them. In the
six-processor cluster a repair buffer landed in an empty square between the SRAMs. ``flow/lib/spare_neighbors.tcl``
now puts a marker cell in every empty square next to the logic while the groups are placed and removes it
after, and both builds source it (commits c83de42 and 562d017). Squares under the tiles have no room and are
skipped, as the log says.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Groups before / after
     - Farthest logic cell before / after
     - Final stage after, setup / hold
   * - Low-power (cluster-40)
     - 84 / 88
     - 32.98 / 16.97 um
     - +73.5 / +10.3 ps, no overflow, no router violation
   * - Six-processor (cluster-41)
     - 72 / 77
     - 29.35 / 21.54 um
     - +108.8 / +13.3 ps, no overflow, no router violation

The low-power cluster rebuilt after the script moved to ``flow/lib`` equals the one before, DEF for DEF. The
other builds keep their groups. Their clusters pass with 21.51 um (850 MHz) and 24.83 um (1 GHz grade, a
flop of the east gearbox), the latter 0.17 um inside the plan's 25 um.

The low-power tile and cluster were also rebuilt once by date before this, because the workload dump that
synthesis reads was older than the bench of commit 5a318c8. The tile's final stage gives the figures of tile-36.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Layouts
     - Recording runs
     - Setup / hold, tile and cluster (sign-off)
     - Own checks
   * - 1 GHz grade
     - tile-35, cluster-36
     - SIGNOFF PASS tile_1ghz 28 checks, cluster_1ghz 30
     - +66.3 / +11.5 ps, +71.1 / +11.0 ps
     - PASS
   * - Low-power build
     - tile-36, cluster-40
     - SIGNOFF PASS tile_lp 28 checks, cluster_lp 30
     - +86.6 / +15.0 ps, +77.8 / +10.7 ps
     - PASS, with ``lp-power-table`` after the recording runs
   * - Six-processor derivative
     - tile-37, cluster-41
     - SIGNOFF PASS tile_p6 28 checks; cluster_p6 not run (stopped at its start, at the end of the session)
     - +89.0 / +10.4 ps (tile)
     - PASS

.. list-table:: Own checks (slow corner for setup, fast for hold)
   :header-rows: 1

   * - Figure
     - 1 GHz grade
     - Low-power build
     - Six-processor derivative
   * - Clock-pair tables: tile alone, cluster on the tile's model, flat cluster
     - +59.7 / +11.7, +67.4 / +11.6, +34.5 / +11.6 ps
     - +74.6 / +16.2, +70.3 / +10.3, +63.1 / +10.3 ps
     - +73.2 / +10.6, +108.8 / +13.3, +73.2 / +10.6 ps
   * - Insertion from ``clk_core``, skew within it, skew at crossings
     - 400.5, 50.0, 37.4 ps
     - 484.0, 59.3, 48.0 ps
     - 450.1, 62.2, 47.2 ps
   * - SLVT share of the cluster's cells
     - 3.2% of 148,950
     - 0.5% of 151,690
     - 0.8% of 189,628

Other figures of the 1 GHz grade's recording runs: 17.144 and 157.748 mW at the workload (typical corner,
estimate), IR drop 0.25% and 0.56%, mutants 29/30 and 17/20 (tile), 29/30 and 18/20 (cluster).
The six-processor tile's: 23.330 mW, IR drop 0.23%, mutants 29/30 and 17/20; its run took 100 minutes
beside CI (ci-10). The low-power build's: 11.680 and 107.731 mW at the workload, IR drop 0.31% and 0.38%, mutants 29/30 and 16/20
(tile), 28/30 and 18/20 (cluster).

Deep-memory derivative: reset_ring from random starts
-----------------------------------------------------

The failure of ``runs/dm-record.rst`` was traced with a probe bound into the derivative's RTL bench, started with
``+verilator+rand+reset+2`` and seed 2. Slots 1 and 5, for which tiles 5 and 2 waited, carry cut nets from tiles
1 and 5, not memory responses. In design cycle 5 tile 1's flit for tile 5 reached crossbar input 1 in the net
cycle in which the bench's west input flit for tile 5 reached input 8, and output 5 granted input 8; in the next
net cycle the east input flit for tile 5 reached input 9 and was granted too. Tile 1's net arrived two net cycles
(4 ``clk_core`` cycles) late, past the 2 spare cycles of the 14-cycle budget, tile 5 waited at step 56, sent its
step 84 net late, and tile 2 waited at step 98. The reference model counts only the sender's own queue, so it
allows no wait. The release 1.3 bench without the derivative, with the same probe, sees the same input flits one
net cycle ahead of tile 1's, so no output meets two requests; the derivative's start, which first waits for the
end of the memory sweep, moves the tiles' phase against the net and link clocks. The emulated-memory pipeline
registers without reset play no part: every use is gated by a reset valid bit.

The RTL does as the crossbar section of *Yampah-LEC interface* states, and the compiler rule did not count
flits from other inputs granted ahead at the destination's output. The rule now counts them, and
``test_reset_ring`` in the derivative's bench patch sends each design cycle's link inputs only once tile 7 has
reached step 98 of the previous design cycle, where the last cut net of its program is used (commit b0ca8a6).

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - RTL bench, ``reset_ring``, random start, seeds 2 and 3
     - FAIL (``ring read node 2 register 2: read 00000004``)
     - PASS
   * - RTL bench, seeds 1 and 4 to 10, and the default start
     - PASS (seeds 1, 4, 5, 6 and the default start)
     - PASS
   * - Sign-off command, ``tile_dm --only bench,gatesim``
     - gatesim 22 of 24 (dm-record)
     - bench 16 of 16, gatesim 24 of 24; failed only on the pending row, which was removed
   * - Sign-off command, ``cluster_dm --only bench,gatesim``
     - gatesim 22 of 24 (dm-record)
     - bench 16 of 16, gatesim 24 of 24; failed only on the pending row, which was removed

The RTL bench runs were built at ``-O0``. Not tried: the other workload-based runs at random starts, which keep
the bench's default input timing and may meet the same contention at other phases. The model holds memory read
responses to the grant plus 14 cycles, where the interface gives 17 from the issuing step; that gap did not act
here, since the program reads each response 100 steps after it.
