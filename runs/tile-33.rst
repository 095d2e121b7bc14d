tile-33: the deep-memory tile
=============================

The tile built with ``make GRADE=dm tile`` from ``make dm-src`` at 0d99f9f, the derivative's RTL patch. The
patch changes the tile as the trial of tile-32 did (request register bits 4:3 carried into request bits 4:3, the
block renamed), and the layout is the same cell for cell: 13,630 cells and 1,995 registers after synthesis
(release 1.2: 13,612 and 1,982), 15,480 logic cells in the layout.

::

   floorplan: core 60.372 x 120.960 um, cells 1951.3 um2, free 4082.8 um2, utilization 47.8% (start 48%)
   4_2_place: wns 77.3 hold -0.5 tns 0.0
   6_1_groute: wns 145.6 hold 10.8 tns 0.0
   7_final: wns 174.1 hold 11.4 tns 0.0
   lef lec_tile_dm: PASS, outline and 156 pins equal in build/dm/pins/lec_tile_rev12.lef and build/dm/tile/results/lec_tile_dm.lef

The sign-off command's whole run (``signoff run signoff/tile_dm.toml``) passed every check of the layout and its
timing: placement, grid, routing (0 router violations), DRC, LVS, macros, equivalence, slack (setup +183.4 ps,
hold +10.1 ps), electrical, clocks (insertion 193.5 ps, skew 10.9 ps), IR drop (0.33%) and power (15.87 mW). It
failed on function and bookkeeping:

::

   FAIL  bench        15 of 16 items passed, 757 s
           fail run/test=reset_core: BENCH FAIL, after: ERROR cycle 42801: tile 0 never reached cycle 1 step 20 (seen cycle 0 step 70)
   ERROR mutants      0 of 1 items passed, 859 s
   ERROR coverage     1 of 2 items passed, 875 s
   FAIL  gatesim      22 of 24 items passed, 1022 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tile_dm (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record

The failing case is the bench's own: the run read the patched sources as ``make dm-src`` had made them before
the bench patch's later cases (f6c966e), and the cluster's run twenty minutes later, on the sources made again,
passed ``reset_core`` and every other bench run. Mutants, coverage and gate-level simulation fail only through
that run. ``record`` wants a run with ``--record``, which belongs to the release run.

The own checks with ``GRADE=dm`` on it: ``check-tile`` (0 failures), ``tile-slack-table`` (PASS), ``scan-shift``
(tile chains 0 and 1 PASS), ``tile-pins-equal`` (PASS).

A second whole run on the sources made again (bench patch at f6c966e) passed the bench, mutants and coverage,
and every layout and timing check as before (setup +183.4 ps, hold +10.1 ps, power 15.90 mW). Gate-level
simulation now fails ``reset_ring``, as the cluster's run does (``runs/cluster-32.rst``):

::

   FAIL  gatesim      22 of 24 items passed, 1380 s
           fail synth/test=reset_ring: fails from seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 39891: ring  read node 2 register 2: read 00000004, expected 00000000
   SIGNOFF FAIL tile_dm (not signed off): 27 passed; failed: gatesim, record
