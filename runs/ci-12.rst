ci-12: CI with the further link-marker cases
============================================

``.ci/run`` from a clean clone of commit ec98447 with an empty HOME (``env -i`` with PATH alone) and an empty
``build/``, on the deep-memory derivative (CI_GRADE dm), whose bench carries the seven link-marker cases. It
passed, in 2182 s of lanes, 36.4 minutes, against the 20 minutes that CI aims at:

::

   ci-inputs            pass      8 s
   ci-signoff-tile      pass     16 s
   ci-flow              pass     94 s
   ci-equiv             pass     17 s
   ci-early-tile        pass    336 s
   ci-early-cluster     pass    328 s
   ci-signoff-cluster   pass   2182 s
   total                -      2182 s

Each inputs check failed on its changed copy with each change named. The cluster lane's bench check passed 16 of
16 in 1176 s, with the note "the runs took 47 s in all; over 40 s makes gatesim and mutants slow", and its mutant
check ended at 2178 s. The six-processor cluster's recording run (the sign-off command with 12 threads) ran on
the same machine for the first 35 minutes, so the times are not comparable with ci-09's lone 1545 s; the excess
over the aim stays open.
