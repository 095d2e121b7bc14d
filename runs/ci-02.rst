ci-02: CI with the spare cell checks
====================================

CI now also holds the tile's spares to their plan: after the floorplan and scan check of the placed tile, it
takes the tile through legal placement (4_2_place) and runs ``make spare-check-tile`` and
``make spare-check-fault`` there. A first try at global placement failed, because a repair buffer of the
unlegalized placement lay 16.9 um from the nearest group against the 15 um limit, and because the stage
variable of ``ci-flow`` did not reach the prerequisite of the checks, so CI built the tile to its final stage.
The checks now run in a make call of their own with the stage on its command line.

``.ci/run`` ran from a clean clone of commit ac4c2ad with an empty HOME, alone on the machine:

.. code-block:: text

   ci-signoff-tile      pass     14 s
   ci-flow              pass     90 s
   ci-equiv             pass     48 s
   ci-early-cluster     pass    133 s
   ci-early-tile        pass    134 s
   ci-signoff-cluster   pass   1117 s
   total                -      1117 s
   PASS  bench        16 of 16 items passed, 346 s
   PASS  coverage     3 of 3 items passed, 395 s
   PASS  mutants      2 of 2 items passed, 1114 s
           all: 96.667 % (at least 85), 29 of 30 caught
           control: 90 % (at least 70), 18 of 20 caught

The whole of ``.ci/run`` took 18.6 minutes (18 minutes 38 seconds), within the 20 minutes that it aims at.
The function lane sets the time, as in ci-01. The spare checks added 51 s to the flow lane, which has time to
spare beside it. The equivalence of the placed tile, spare flops and revision tie cells included, to its RTL
passed. No check was dropped.
