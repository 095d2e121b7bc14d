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

1 GHz grade
-----------

The sign-off command with ``--record`` on the grade's layouts in the working checkout (cluster-43, and the tile
whose inputs are unchanged since its recording run on 1.3), at commit f261c37. The first run was the cluster's
alone (``signoff run signoff/cluster_1ghz.toml --record -j 12``). Its power, IR-drop and levels checks could not
run, because the build folder held no whole run of the grade's tile for them to read:

::

   ERROR power        0 of 1 items passed, 2169 s
           error run: macro.report: there is no file build/signoff/tile_1ghz/report.json
   SIGNOFF FAIL cluster_1ghz (not signed off): 27 passed; failed: power, ir, levels; not applicable: antenna, rebuilt, faults, record

Its other fifteen figures were written, and it dropped the cluster's power row. The tile's whole run followed
(``signoff run signoff/tile_1ghz.toml --record -j 14``), then the cluster's three missing checks alone with
``--only power,ir,levels --record``, which renewed the power row:

::

   SIGNOFF PASS tile_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  power        4 of 4 items passed, 899 s
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  levels       1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_1ghz
     - cluster_1ghz
     - recording runs on 1.3 before the repair (tile, cluster)
   * - setup / hold slack
     - +66.3 / +11.5 ps
     - +58.2 / +14.1 ps
     - +66.3 / +11.5 ps, +71.1 / +11.0 ps
   * - power at the workload (typical, estimate)
     - 17.144 mW
     - 157.77 mW
     - 17.144 mW, 157.75 mW
   * - IR drop, VDD
     - 0.25%
     - 0.56%
     -
   * - mutants caught, all / control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
     -
   * - cell area
     - 2120.6 um2
     - 3681.7 um2
     - 2120.6 um2, 3604.8 um2

The tile's sixteen figures equal its rows, so ``runs/signoff.csv`` did not change for it. The cluster's rows
changed in cell area, hold and setup slack, power, synthesized cells, timed endpoints and wire length. The
cluster's bench check took the link-marker cases (16 of 16).

Low-power build
---------------

The tile's whole run on the build's layouts in the working checkout (``signoff run signoff/tile_lp.toml --record
-j 12``, tile inputs unchanged since its recording run on 1.3), at commit bd353f6, so that the cluster's power,
IR-drop and levels checks have a tile report to read:

::

   SIGNOFF PASS tile_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its sixteen figures equal its rows of ``runs/signoff.csv``: setup / hold +86.6 / +15.0 ps, 11.680 mW at the
workload (typical, estimate), IR drop 0.31%, mutants 29 of 30 and 16 of 20 (control), cell area 2176.7 um2.

The cluster's whole run followed on cluster-44 (``signoff run signoff/cluster_lp.toml --record -j 12``), at
commit e498c1c:

::

   SIGNOFF PASS cluster_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster_lp
     - recording run on 1.3 before the repair
   * - setup / hold slack
     - +84.8 / +10.0 ps
     - +77.8 / +10.7 ps
   * - power at the workload (typical, estimate)
     - 107.80 mW
     - 107.73 mW
   * - IR drop, VDD
     - 0.38%
     -
   * - mutants caught, all / control
     - 28 of 30, 18 of 20
     -
   * - cell area
     - 3833.4 um2
     - 3824.9 um2

The cluster's rows changed in cell area, hold and setup slack, power, synthesized cells, timed endpoints and wire
length. Its bench check took the link-marker cases (16 of 16). The mutant survivors are release 1.2's kinds
(divider clear term 17, net-edge conditions 93 and 104) and the low-power build's SRAM clock-gate enable (6). The
build's release run on these rows is signoff-13 (``runs/signoff-13.rst``).

Six-processor derivative
------------------------

The tile's whole run on the derivative's layouts in the working checkout (``signoff run signoff/tile_p6.toml
--record -j 12``, at commit 494e044, tile inputs unchanged since its recording run on 1.3), so that the cluster's
power, IR-drop and levels checks have a tile report to read. It started after the low-power build's release
sign-off (signoff-13) had ended, beside that run's own checks, and took 105 minutes, of which the power check's
workload simulation took most:

::

   SIGNOFF PASS tile_p6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its sixteen figures equal its rows of ``runs/signoff.csv``: setup / hold +89.0 / +10.4 ps, 23.330 mW over the
sustained window (typical, estimate), IR drop 0.23%, mutants 29 of 30 and 17 of 20 (control), cell area
2928.0 um2. The survivors are 11 (a divider gate's test pin at 0), 99 (response-ready inverted), 107 (bit 15 of
the cycle counter) and 108 (the ring's gap decode).

The cluster's whole run followed on cluster-46 (``signoff run signoff/cluster_p6.toml --record -j 12``), at
commit e9306fc, with the bench of that commit (the first three link-marker cases). It took 88 minutes, the last
35 of them beside a CI run (ci-12):

::

   SIGNOFF PASS cluster_p6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster_p6
     - recording run on 1.3 before the repair
   * - setup / hold slack
     - +116.7 / +10.7 ps
     - +80.4 / +11.8 ps
   * - power over the sustained window (typical, estimate)
     - 206.10 mW
     - 205.86 mW
   * - IR drop, VDD
     - 0.65%
     -
   * - mutants caught, all / control
     - 29 of 30, 18 of 20
     -
   * - cell area
     - 3502.3 um2
     - 3567.1 um2

The cluster's rows changed in cell area, hold and setup slack, power, synthesized cells, timed endpoints and wire
length. The survivors are 16 (a divider's clear term), 93 and 108 (the net edge as the condition of a tile's
response data and receive-ready loads). No release run of the derivative has been made on these rows.
