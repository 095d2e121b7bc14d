ci-05: CI on the 1 GHz grade, alone on the machine
==================================================

``.ci/run`` ran from a clean clone of commit 07c679e with an empty HOME and nothing else on the machine. CI now
takes the 1 GHz grade: the function checks run on ``cluster_1ghz`` (the bench at 1.0 ns), the flow lane places
the 1 GHz tile in a folder of its own, and a new part holds release 1.2's 142 input files to their digests.
The function checks take 14 threads and the other parts run one after another on the fifteenth core:

.. code-block:: text

   ci-inputs            pass      3 s
   ci-signoff-tile      pass      7 s
   ci-flow              pass     35 s
   ci-equiv             pass      7 s
   ci-early-tile        pass    155 s
   ci-early-cluster     pass    120 s
   ci-signoff-cluster   pass    759 s
   total                -       759 s
   PASS  bench        16 of 16 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 755 s

The whole of ``.ci/run`` took 12.6 minutes, against 22.8 in ci-04. The mutants, 50 runs of the bench,
scale with the threads, and in ci-04 six of the fifteen cores stood idle once the short parts had ended after
six minutes. No check and no mutant was dropped. The other lane took 327 s on one thread.

Not run in CI: the sign-off command's layout checks (the release run does them), the own checks after layout,
the survivors' proofs (``make survivors``, about ten minutes) and the release 1.2 layouts' digest check, which
needs a layout build.
