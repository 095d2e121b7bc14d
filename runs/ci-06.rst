ci-06: CI on the low-power build, alone on the machine
======================================================

``.ci/run`` ran from a clean clone of commit b774126 with an empty HOME and nothing else on the machine. CI now
takes the low-power build: it makes release 1.2's sources and the low-power patch on them, the function checks
run on ``cluster_lp``, the flow lane synthesizes and places the low-power tile in a folder of its own (with the
workload dump that its synthesis reads), and the input part holds both release 1.2's 142 files and the 1 GHz
grade's 26 own files to their digests, each check also seen to fail on a changed copy. The function checks take
14 threads and the other parts run one after another on the fifteenth core:

.. code-block:: text

   ci-inputs            pass      2 s
   ci-signoff-tile      pass      8 s
   ci-flow              pass     45 s
   ci-equiv             pass      6 s
   ci-early-tile        pass     99 s
   ci-early-cluster     pass     84 s
   ci-signoff-cluster   pass    689 s
   total                -       689 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 686 s (28 of 30, 18 of 20)

The whole of ``.ci/run`` took 11.5 minutes, against 12.6 in ci-05. No check and no mutant was dropped. The other
lane took 244 s on one thread.

Not run in CI: the sign-off command's layout checks (the release run does them), the own checks after layout,
the survivors' proofs (``make survivors``) and the release 1.2 layouts' digest check, which needs a layout
build.
