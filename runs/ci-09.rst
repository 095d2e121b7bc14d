ci-09: CI on the deep-memory derivative's release 1.3 sources
===============================================================

``.ci/run`` from a clean clone of commit 917213e with an empty HOME and an empty ``build/``, on the
deep-memory derivative (CI_GRADE dm), whose sources are now its patches on release 1.3's. It passed; its lanes took
1545 s, 25.8 minutes, and the whole run about 27.5 minutes with the sources, against the 20 minutes that CI aims
at:

::

   ci-inputs            pass      5 s
   ci-signoff-tile      pass     10 s
   ci-flow              pass     53 s
   ci-equiv             pass      8 s
   ci-early-tile        pass    283 s
   ci-early-cluster     pass    184 s
   ci-signoff-cluster   pass   1545 s
   total                -      1545 s

The cluster lane (lock, design, bench, coverage and mutants of ``cluster_dm``) took 715 s in ci-08. Its bench check
took 763 s here, with the note "the runs took 41 s in all; over 40 s makes gatesim and mutants slow", and its
mutant check ended at 1541 s: the four repair tests chained into the twelve runs make each run longer, and the
mutant check repeats the runs. Nothing else ran on the machine. Shortening those runs, or the phases they chain, is
open.
