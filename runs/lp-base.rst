lp-base: power of release 1.2 before the low-power build
=========================================================

The power check of the sign-off command was run alone on release 1.2's layouts, as ``make rev12-layouts`` builds
them, before anything of the low-power build was changed:

::

   make final-check       # final: the rebuilt release 1.2 layouts equal the recorded ones (4 files)
   signoff run signoff/tile_rev12.toml --only power --out build/lp/base/tile -j 6
   signoff run signoff/cluster_rev12.toml --only power --out build/lp/base/cluster -j 6

The tile gave 15.758 mW, signoff-05's figure to the last digit. The cluster's check counts a tile from a whole
sign-off run of it only, and took the tiles at zero after a run with ``--only``, so it gave the top alone,
19.077 mW (the first cluster run stopped for want of the tile's report, and was run again with it). The
cluster is then 19.077 + 8 x 15.758 = 145.14 mW, signoff-05's 145.143 mW.

``scripts/power_table.py`` reads the check's ``report.json`` and its table of instances:

::

   power table: components of build/lp/base/tile/report.json (mW)
     power                     15.758
     internal_power             6.838
     switching_power            0.659
     leakage_power              0.261
     clock_power                0.861
     sequential_power           2.012
     combinational_power        0.050
     macro_power               12.836
   power table: instances list 7.758 mW, the configuration adds 8.000 mW to the macros
   power table: by cell class (mW)
                              cells  internal switching   leakage     total
     SRAM                         2     4.575     0.003    0.2578     4.836
     register                  2022     2.007     0.004    0.0006     2.012
     clock buffer               103     0.244     0.616    0.0000     0.860
     logic                    13372     0.011     0.036    0.0029     0.050

   power table: components of build/lp/base/cluster/report.json (mW)
     power                     19.077
     leakage_power              0.528
     clock_power                1.414
     sequential_power           2.432
     combinational_power        0.138
   power table: instances list 9.077 mW, the configuration adds 10.000 mW to the macros
     SRAM                         4     4.576     0.001    0.5156     5.093
     register                  4658     2.425     0.006    0.0014     2.432
     clock buffer               300     0.466     0.944    0.0008     1.411
     logic                    17674     0.049     0.080    0.0102     0.139

By unit, the tile's registers take 0.675 mW in the four processors, 0.657 mW in the window, 0.187 mW in the
memory port, 0.157 mW in the register block, 0.152 mW in the net port, 0.093 mW in the sequencer and 0.044 mW in
the ring node. The top's take 1.093 mW in the crossbar, 0.292 mW in the west gearbox and 0.224 mW in the east
gearbox. The logic outside the registers is flattened by synthesis, so its power stands at the top of the
table of instances.

Three readings set the plan (``doc/plan.rst``, Low-power build):

* The SRAM models draw 1.345 units of energy on each edge of their clock pin, read or not. The tile's two
  instruction SRAMs take 4.575 mW and the top's four bank SRAMs 4.576 mW, at a clock pin activity of one
  rise and one fall each cycle.
* The activity that the check used has ``running_q`` of the sequencer at a duty of 16.8%, and the bank SRAMs'
  ``ce_in`` at 0.97% to 1.00%.
* Leakage is 0.261 mW in the tile, 0.258 mW of it in the SRAM models. The logic leaks 0.003 mW.

The router's own estimate on the workload dump of the tile's ports (``make tile-power-estimate`` on the release
1.2 tile, the whole dump from time zero) gave 7.99 mW for the same 7.758 mW, 3% above, with 2.01 mW in the
registers and 0.886 mW in the clock. The later attempts are compared on that estimate between sign-off runs.

Not measured here: power at other corners, and the cluster's figure from a whole run, which release 1.2's
signoff-05 holds.
