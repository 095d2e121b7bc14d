ci-01: CI in three lanes
========================

CI took 47 minutes at commit 9f71a64, 41 of them in the cluster's function checks, with one part
after another. The parts now run in three lanes side by side: the function checks with nine threads, the tile
flow through global placement with its equivalence and early sign-off, and the tile's function checks with the
cluster's early sign-off. The bench, 12 runs of about 35 s of simulation in all, stays the same length.

``.ci/run`` ran from a clean clone of commit ec0df17 with an empty HOME, alone on the machine:

.. code-block:: text

   ci-signoff-tile      pass     13 s
   ci-flow              pass     39 s
   ci-equiv             pass      9 s
   ci-early-cluster     pass    137 s
   ci-early-tile        pass    133 s
   ci-signoff-cluster   pass   1111 s
   total                -      1112 s
   PASS  bench        16 of 16 items passed, 317 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 1109 s
           all: 96.667 % (at least 85), 29 of 30 caught
           control: 90 % (at least 70), 18 of 20 caught

The whole of CI took 18.5 minutes, within the 20 minutes that it aims at. The function lane sets the time,
and within it the mutants, whose survivors the command also tries to prove equivalent one at a time. No
check was dropped.

A second run from a clean clone of 3559068, the commit of release 1.0, passed in 20.4 minutes (1,225 s in the
function lane, the other lanes as above), again alone on the machine. The mutants set the time in both runs,
and their proofs of survivors make it vary by a minute or two.
