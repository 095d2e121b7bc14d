power-sustained: power of the released builds over the sustained workload
==========================================================================

Each release's power figure is counted from ``workload_start_ns`` to the end of the workload run. That window
also holds the stop of the tiles and the ring reads of the final checks, and the sequencers run in 16.8% of it
(lp-base). The power check of the sign-off command was run again on the three released builds at both levels,
over the sustained part alone: from ``workload_start_ns`` to ``workload_end_ns``, which the bench prints just
before the stop write leaves for the tiles.

Release 1.2's bench does not print ``workload_end_ns``. ``make sustained-src`` copies it from ``build/eco/src/tb``
to ``build/sustained/src/tb`` and applies ``flow/p6/tb_end.patch``. The analysis configurations in
``signoff/sustained/`` are copies of the released ones with two changes: the design file
(``designs/sustained/``, the released one with the bench taken from the patched copy) and the window
(``to_ns = "workload_end_ns"``). They include the released levels' locked limits files, so the SRAM figures of
the specification, the mode, the corner and the workload (``test=workload +ring_ns=10``) are those of the
releases. They are analyses and no sign-off level.

::

   make final-check       # final: the rebuilt release 1.2 layouts equal the recorded ones (4 files)
   make sustained-src
   make sustained-power-tile_rev12 sustained-power-tile_1ghz      # two at a time, -j 3 each
   make sustained-power-tile_lp sustained-power-cluster_rev12
   make sustained-power-cluster_1ghz sustained-power-cluster_lp
   make sustained-window sustained-window-fault sustained-table

Each target runs ``signoff run signoff/sustained/NAME.toml --only power --out build/sustained/NAME -j 3``.
Every run gave SIGNOFF PARTIAL with the power check passed, 100% of the pins annotated and the clocks at the
released periods.

Layouts
-------

Every file that the configurations name under ``[files]`` and ``[[macro]]`` was present except the synthesized
netlists of release 1.2 (``build/eco/tile/synth/lec_tile.v``, ``build/eco/cluster/synth/lec_cluster.v``), which the
clean release tree (``/var/cache/yampah-lec-clean``) lacks too and the power check does not read. Release 1.2's
layouts in ``build/eco`` were measured as they stood, after ``make final-check`` held them to their recorded
digests, so nothing was copied from the clean tree. The low-power layouts in ``build/lp`` equal the clean tree's
(DEF, netlist and parasitics byte for byte, GDS by ``scripts/gds_digest.py``). The 1 GHz grade's layouts in
``build/1ghz`` were taken as they stood and were not held to a reference, because the clean tree holds none of
them.

Window
------

``make sustained-window`` reads each check's workload run and report:

::

   sustained window: build/sustained/src/tb prints workload_end_ns in lec_cluster_tb.sv
   sustained window: run                from ns     to ns  cycles  power mW    duty  SRAM clock / chip enable
   sustained window: tile_rev12          195650    198430    2364    15.906 100.00%  g_sram[0] 100.00% / 100.00%, ...
   sustained window: tile_1ghz           195630    197890    2260    17.240 100.00%  g_sram[0] 100.00% / 100.00%, ...
   sustained window: tile_lp             195650    198430    2364    15.531 100.00%  g_sram[0] 98.73% / 100.00%, ...
   sustained window: cluster_rev12: each tile at 15.9056 mW, the figure of tile_rev12
   sustained window: cluster_lp          195650    198430    2364   138.136       -  g_bank[0] 3.05% / 6.09%, ...
   sustained window: PASS

The sustained window is 2,780 ns at 850 MHz (2,364 ``clk_core`` cycles, about 9 design cycles) and 2,260 ns at
1 GHz, against 21,270 and 20,580 ns for the workload window. The check holds each run's counted window to the
two figures that the bench printed, and each cluster's tile figure to its tile's run. ``make
sustained-window-fault`` runs it on release 1.2's own bench and on a copy of the tile's run with the
``workload_end_ns`` line taken out of its log, and it failed both:

::

   sustained window: FAIL, no file of the bench in build/eco/src/tb prints workload_end_ns
   sustained window: FAIL, build/sustained/fault/tile_rev12: the workload run printed workload_end_ns 0 times, not once
   sustained window: both failed, as they must

Power
-----

A cluster run with ``--only`` counts its tiles at zero (lp-base), so each cluster configuration sets
``macro_mw.lec_tile`` to its tile's sustained figure, and the cluster figure is the check's own total. It equals
the top alone plus 8 x tile to the last digit (146.600 = 19.355 + 8 x 15.906 for release 1.2).

.. list-table:: Power at the typical corner, in mW
   :header-rows: 1

   * - Level, build
     - Workload window
     - Sustained (power-sustained)
     - Change
   * - tile, release 1.2
     - 15.758 (signoff-05)
     - 15.906
     - +0.9%
   * - tile, 1 GHz grade
     - 17.062 (signoff-06)
     - 17.240
     - +1.0%
   * - tile, low-power build
     - 11.570 (signoff-07)
     - 15.531
     - +34.2%
   * - cluster, release 1.2
     - 145.143 (signoff-05)
     - 146.600
     - +1.0%
   * - cluster, 1 GHz grade
     - 157.147 (signoff-06)
     - 158.902
     - +1.1%
   * - cluster, low-power build
     - 105.941 (signoff-07)
     - 138.136
     - +30.4%
   * - cluster top alone, release 1.2 / 1 GHz / low-power
     - 19.077 (lp-base) / 20.649 / 13.380
     - 19.355 / 20.980 / 13.885
     -

The top-alone workload figures of the grade and of the low-power build are their cluster totals less 8 x tile.
At sustained evaluation the low-power build takes 2.4% less than release 1.2 in the tile (0.374 mW) and 5.8% less
in the cluster (8.463 mW), against 26.6% and 27.0% in the workload window.

``make sustained-table`` (``scripts/power_table.py``), components in mW:

.. list-table::
   :header-rows: 1

   * - Component
     - Tile 1.2
     - Tile 1 GHz
     - Tile low-power
     - Top 1.2
     - Top 1 GHz
     - Top low-power
   * - internal / switching / leakage
     - 6.880 / 0.764 / 0.261
     - 8.084 / 0.894 / 0.262
     - 6.548 / 0.721 / 0.263
     - 7.600 / 1.227 / 0.527
     - 8.985 / 1.456 / 0.538
     - 2.374 / 0.962 / 0.549
   * - clock / sequential / combinational
     - 0.861 / 2.035 / 0.161
     - 0.965 / 2.426 / 0.186
     - 0.905 / 1.703 / 0.130
     - 1.414 / 2.447 / 0.392
     - 1.678 / 2.870 / 0.523
     - 1.137 / 1.590 / 0.354
   * - SRAM instances (their clock pins and leakage)
     - 4.850
     - 5.664
     - 4.794
     - 5.102
     - 5.909
     - 0.804
   * - the specification's SRAM figures
     - 8.000
     - 8.000
     - 8.000
     - 10.000
     - 10.000
     - 10.000

Against release 1.2 at sustained evaluation, the low-power tile saves 0.332 mW in its registers (the memory port
-0.138, the window -0.109, the net port -0.084 mW) and only 0.056 mW in its two instruction SRAMs. Its clock
gates take 0.054 mW. The low-power top saves 4.298 mW in the four bank SRAMs, 0.640 mW in the crossbar and
0.193 mW in the west gearbox.

Duty and access
---------------

Shares of ``clk_core`` cycles in each window, from the activity that each check used (``make
sustained-window``; the workload window with ``flow/sustained/window.py --to-end`` on the activity of lp-base
for release 1.2, on ``build/signoff/tile_1ghz`` and ``cluster_1ghz``, whose totals equal signoff-06's, and on
signoff-07's clean run for the low-power build). The duty is the share of time with ``running_q`` of the
sequencer at 1. A bank SRAM runs on ``clk_net``, half of ``clk_core``, so its chip enable is given as the share of
time that ``ce_in`` is high, which is the share of its own clock cycles with an access.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, workload
     - 1.2, sustained
     - 1 GHz, workload
     - 1 GHz, sustained
     - low-power, workload
     - low-power, sustained
   * - sequencer duty
     - 16.8%
     - 100%
     - 14.8%
     - 100%
     - 16.8%
     - 100%
   * - bank SRAM ``ce_in`` high
     - 0.97 to 1.00%
     - 6.09 to 6.28%
     - 0.86%
     - 5.66 to 5.75%
     - 0.97 to 1.00%
     - 6.09 to 6.28%
   * - instruction SRAM clock edges per ``clk_core`` cycle
     - 100%
     - 100%
     - 100%
     - 100%
     - 16.7%
     - 98.7%
   * - bank SRAM clock edges per ``clk_core`` cycle
     - 50%
     - 50%
     - 50%
     - 50%
     - 0.49 to 0.50%
     - 3.05 to 3.17%

The low-power build stops an instruction SRAM's clock while its tile is stopped, and a bank SRAM's clock while it
is not accessed. In the workload window the tiles are stopped for 83% of the time, so most of the saving comes
from there. In the sustained window the sequencers run in every cycle and the instruction SRAMs are clocked in
98.7% of them, so that saving is gone. The banks are accessed six times as often as over the workload window
and are still clocked in only about 3% of the cycles, so the top keeps most of its saving.

The low-power goals (14.18 mW per tile, 130.6 mW per cluster) are locked and met in their own window, the
workload window of signoff-07. At sustained evaluation the low-power build is above both, at 15.531 and
138.136 mW. The goals were not changed. The low-power analysis configurations include
the locked limits with those goals, so a whole run of them would miss the goals; the targets run the power
check alone.

Not measured
------------

IR drop at the sustained power, other corners, and glitch power (the activity comes from a run without cell
delays). The sustained window holds about nine design cycles of one program, so a longer or different program
may give another figure. The cluster figures take each tile at the activity of ``u_tile_0``, as the releases'
figures do. The 1 GHz grade's layouts were not held to a reference.
