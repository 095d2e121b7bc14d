ci-04: CI on the release 1.2 sources, alone on the machine
==========================================================

``.ci/run`` ran from a clean clone of commit 45982b6, which differs from ci-03's commit in documents, records and
a make target that CI does not run, with an empty HOME and nothing else on the machine:

.. code-block:: text

   ci-signoff-tile      pass     15 s
   ci-flow              pass    119 s
   ci-early-cluster     pass    156 s
   ci-equiv             pass     57 s
   ci-early-tile        pass    170 s
   ci-signoff-cluster   pass   1367 s
   total                -      1367 s
   PASS  bench        16 of 16 items passed, 387 s
   PASS  coverage     3 of 3 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 1362 s

The whole of ``.ci/run`` took 22.8 minutes, 2.8 minutes over the 20 minutes that it aims at, against 18.6
minutes in ci-02. The function lane sets the time. Its mutant runs took 926 s against 719 s in ci-02, because
every mutant reruns the bench, which now also checks ``WAITED`` in every run and holds a tile at its start in
``token_waits``; the bench alone took 387 s against 346 s. No check was dropped, and CI's time is an open item.
