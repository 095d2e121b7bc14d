ci-03: CI on the release 1.2 sources
====================================

CI's function checks now run on release 1.2's sources: ``make ci`` applies the patches in ``eco/rev12/`` with
``make eco-src`` once, and then runs the sign-off command's lock, design, bench, coverage and mutant checks with
``signoff/cluster_rev12.toml`` and ``signoff/tile_rev12.toml``. The layout lanes still build the release 1.1
base, which the metal-only change starts from, and hold it to its floorplan, scan, spare and early sign-off
checks and its equivalence with the 1.1 RTL.

A first try failed at once: the two lanes that read the 1.2 sources each made them, side by side, and one
removed the other's stamp. ``make ci`` now makes them once before the lanes.

``.ci/run`` then ran from a clean clone of commit c240071 with an empty HOME. It ran beside a clean release
run of the same sources (``runs/signoff-05.rst``), which held eight to twelve threads for most of the time:

.. code-block:: text

   ci-signoff-tile      pass     15 s
   ci-flow              pass    125 s
   ci-early-cluster     pass    166 s
   ci-equiv             pass     67 s
   ci-early-tile        pass    196 s
   ci-signoff-cluster   pass   1401 s
   total                -      1401 s
   PASS  bench        16 of 16 items passed, 452 s
   PASS  coverage     3 of 3 items passed, 509 s
   PASS  mutants      2 of 2 items passed, 1397 s

The whole of ``.ci/run`` took 23.4 minutes against ci-02's 18.6 minutes alone on the machine. The function
lane sets the time, as before, and its bench now also runs the last phase of ``token_waits`` and checks
``WAITED`` in every run. With the release run beside it, the time alone on the machine was measured in ci-04. No check was dropped.
