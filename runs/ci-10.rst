ci-10: CI after the spare repair and the deep-memory bench change
=================================================================

``.ci/run`` from a clean clone of commit 7d84939 with an empty HOME and an empty ``build/``, on the deep-memory
derivative (CI_GRADE dm). It passed, in 1952 s of lanes, 32.5 minutes, against the 20 minutes that CI aims at:

::

   ci-inputs            pass      6 s
   ci-signoff-tile      pass     15 s
   ci-flow              pass     61 s
   ci-equiv             pass     14 s
   ci-early-tile        pass    311 s
   ci-early-cluster     pass    223 s
   ci-signoff-cluster   pass   1952 s
   total                -      1952 s

The inputs lane held release 1.2's 198 files at 3f3b381, the 1 GHz grade's at b467605, and the low-power and
six-processor builds' at 562d017, each check failing on its damaged copy. The cluster lane's bench check took
989 s, with the note "the runs took 53 s in all; over 40 s makes gatesim and mutants slow", and its mutant check
ended at 1949 s. Unlike ci-09, the sign-off command ran a whole recording run of the six-processor build on the
same machine throughout, so the times are not comparable with ci-09's 1545 s; the excess over the aim stays open.
