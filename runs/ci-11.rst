ci-11: CI on the link-marker sources
====================================

``.ci/run`` from a clean clone of commit bd4871e with an empty HOME (``env -i`` with PATH, TERM and TMPDIR alone)
and an empty ``build/``, on the deep-memory derivative (CI_GRADE dm). It passed, in 2064 s of lanes, 34.4
minutes, against the 20 minutes that CI aims at:

::

   ci-inputs            pass      6 s
   ci-signoff-tile      pass     12 s
   ci-flow              pass    107 s
   ci-equiv             pass     20 s
   ci-early-tile        pass    465 s
   ci-early-cluster     pass    235 s
   ci-signoff-cluster   pass   2063 s
   total                -      2064 s

The inputs lane held release 1.2's 198 files at 3f3b381, the 1 GHz grade's 26 at b467605, and the low-power
build's 42 and the six-processor derivative's 37 at 562d017, each check failing on its damaged copy with three
files named. The cluster lane's bench check passed 16 of 16 in 1000 s, with the note "the runs took 51 s in all;
over 40 s makes gatesim and mutants slow", and its mutant check ended at 2056 s. The release run signoff-11 ran
on the same machine throughout (the sign-off command with 12 threads), so the times are not comparable with
ci-09's lone 1545 s; the excess over the aim stays open.
