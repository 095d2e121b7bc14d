ci-07: CI on the six-processor derivative
=========================================

``.ci/run`` ran from a clean clone of commit eadd541 with an empty HOME, after signoff-08 had ended and with
nothing else on the machine. CI now takes the six-processor derivative: it makes release 1.2's sources and the
derivative's three patches on them, the function checks run on ``cluster_p6``, the flow lane synthesizes and
places the derivative's tile in a folder of its own, and the input part holds release 1.2's 142 files, the 1 GHz
grade's 26 and the low-power build's 41 own files to their digests, each check also seen to fail on a changed
copy. The function checks take 14 threads and the other parts run one after another on the fifteenth core:

.. code-block:: text

   ci-inputs            pass      3 s
   ci-signoff-tile      pass      7 s
   ci-flow              pass     48 s
   ci-equiv             pass      9 s
   ci-early-tile        pass    191 s
   ci-early-cluster     pass    104 s
   ci-signoff-cluster   pass   1074 s
   total                -      1074 s
   PASS  bench        16 of 16 items passed, 308 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 1072 s (29 of 30, 18 of 20)

The whole of ``.ci/run`` took 17.9 minutes, against 11.5 in ci-06: the derivative's bench runs six processors in
every tile and holds the added program of ``reset_ring``, so each of the mutants' bench runs is longer. No check
and no mutant was dropped. The other lane took 362 s on one thread.

Not run in CI: the sign-off command's layout checks (the release run does them), the own checks after layout, and
the digest checks of the released layouts, which need a layout build.
