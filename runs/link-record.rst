link-record: recording runs of release 1.3 at 850 MHz on the link-marker sources
================================================================================

The sign-off command with ``--record`` on the layouts of commit c94feeb (the tile's inputs unchanged since
signoff-10, cluster-45), in the working checkout, beside other layout and bench runs: first ``make GRADE=rev13
SIGNOFF_FLAGS=--record signoff-cluster``, whose tile run completed and whose make call was then stopped before its
cluster run, then ``signoff run signoff/cluster_rev13.toml --record -j 12`` on the cluster laid out with its own
design scripts.

::

   SIGNOFF PASS tile_rev13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_rev13: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_rev13
     - cluster_rev13
     - signoff-10 (tile, cluster)
   * - setup / hold slack
     - +166.5 / +12.4 ps
     - +128.6 / +10.8 ps
     - +166.5 / +12.4 ps, +97.7 / +11.0 ps
   * - power at the workload (typical, estimate)
     - 15.705 mW
     - 144.72 mW
     - 15.705 mW, 144.71 mW
   * - IR drop, VDD
     - 0.19%
     - 0.52%
     - 0.19%, 0.52%
   * - mutants caught, all / control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
     - the same
   * - cell area
     - 2121.4 um2
     - 3552.4 um2
     -

The tile's sixteen recorded figures equal its rows of signoff-10's recording run, so ``runs/signoff.csv`` did not
change for it. The cluster's rows changed in cell area, hold and setup slack, power and wire length. The cluster's
bench check took the link-marker cases (16 of 16); its mutant survivors are those of release 1.2's kinds: a
divider's clear term (16) and the net edge as the condition of a tile's response data and receive-ready loads (93,
105).
