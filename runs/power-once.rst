power-once: power with every SRAM counted once
===============================================

The sign-off command's power check adds the ``macro_mw`` figure of the limits to each SRAM instance on top of the
power of the SRAM's own model, so every sign-off power figure holds each SRAM twice. In the six-processor tile
(signoff-08) the check's macro power is 19.308 mW: 12.000 mW of the specification's figures for three
``fakeram_256x128`` (4.0 mW each) and 7.308 mW of the same three models (2.425, 2.441 and 2.442 mW in the
instance report). A cluster takes each tile at its tile run's figure, so the tiles' SRAMs are counted twice there
too, and the four ``fakeram_256x64`` of the top take 2.5 mW each beside their models.

``scripts/power_once.py`` reads each run's ``report.json`` and ``power/instances.tsv``, sums the models of the
SRAM instances (cells ``fakeram*``), takes the specification's figures from the configuration and the locked
limits it includes, and gives the power with each SRAM counted once, by the specification's figure: the sign-off
figure less the models' share. It holds the tile's macro power to its models plus figures, and each cluster's
tile figure to the tile run, within 0.001 mW. The runs are listed in ``scripts/power_once.toml``:

::

   make power-once
   make power-once-fault

Both ran on the reports that the runs left in ``build/``, with nothing run again. The sustained figures come from
power-sustained and signoff-08 (the recording runs of ``tile_p6`` and ``cluster_p6``, whose figures signoff-08
repeated). The workload-window figures come from lp-base for release 1.2 (signoff-05's figures; its cluster run
counted the tiles at zero, so the script adds eight tile figures, as lp-base did) and from the recording runs of
signoff-06 and signoff-07.

Results
-------

.. list-table:: Power at the typical corner, in mW, and per die of 16 clusters, in W (estimate: SRAMs by their typical views)
   :header-rows: 1

   * - Build, level
     - Sign-off figure
     - SRAM models
     - SRAM figures of the specification
     - SRAMs counted once
     - Run
   * - Release 1.2, tile
     - 15.906
     - 4.850
     - 8.000
     - 11.056
     - power-sustained
   * - Release 1.2, cluster
     - 146.600
     - 43.900
     - 74.000
     - 102.700
     - power-sustained
   * - Release 1.2, 16 clusters
     - 2.35 W
     -
     -
     - 1.64 W
     - power-sustained
   * - 1 GHz grade, tile
     - 17.240
     - 5.664
     - 8.000
     - 11.576
     - power-sustained
   * - 1 GHz grade, cluster
     - 158.902
     - 51.221
     - 74.000
     - 107.681
     - power-sustained
   * - 1 GHz grade, 16 clusters
     - 2.54 W
     -
     -
     - 1.72 W
     - power-sustained
   * - Low-power build, tile
     - 15.531
     - 4.794
     - 8.000
     - 10.738
     - power-sustained
   * - Low-power build, cluster
     - 138.136
     - 39.154
     - 74.000
     - 98.983
     - power-sustained
   * - Low-power build, 16 clusters
     - 2.21 W
     -
     -
     - 1.58 W
     - power-sustained
   * - Six-processor, tile
     - 23.298
     - 7.308
     - 12.000
     - 15.990
     - signoff-08
   * - Six-processor, cluster
     - 205.858
     - 63.568
     - 106.000
     - 142.289
     - signoff-08
   * - Six-processor, 16 clusters
     - 3.29 W
     -
     -
     - 2.28 W
     - signoff-08
   * - Release 1.2, cluster, workload window
     - 145.143
     - 43.778
     - 74.000
     - 101.365
     - lp-base
   * - 1 GHz grade, cluster, workload window
     - 157.147
     - 51.031
     - 74.000
     - 106.116
     - signoff-06
   * - Low-power build, cluster, workload window
     - 105.941
     - 8.756
     - 74.000
     - 97.185
     - signoff-07

The cluster's SRAMs are the two (six-processor: three) instruction SRAMs of each of eight tiles and the four bank
SRAMs of the top, 20 and 28 in all. Counted once, release 1.2's cluster takes 30% less than its sign-off figure,
and the derivative's 31% less.

The specification's figure is fixed for each instance, whatever the SRAM does, while the models' power follows
the SRAM's clock. The low-power build saves most of its power in the workload window in the SRAM models, whose
clocks stop with the tiles (8.756 against 43.778 mW of models in the cluster). Counted once by the specification's
figures, that saving is gone: the low-power cluster takes 97.185 against 101.365 mW in the workload window (4.1%
less, against 27.0% as signed off) and 98.983 against 102.700 mW at sustained evaluation (3.6%, against 5.8%).

The lines of the script:

.. code-block:: text

   power once: build                          level     sign-off   models  figures      once  (mW)
   power once: release 1.2                    tile        15.906    4.850    8.000    11.056   2 SRAMs, power-sustained
   power once: release 1.2                    cluster    146.600   43.900   74.000   102.700  20 SRAMs (8 tiles), power-sustained
   power once: release 1.2                    16 clusters 2.35 W as signed off, 1.64 W with SRAMs counted once
   power once: six-processor                  tile        23.298    7.308   12.000    15.990   3 SRAMs, signoff-08
   power once: six-processor                  cluster    205.858   63.568  106.000   142.289  28 SRAMs (8 tiles), signoff-08
   power once: six-processor                  16 clusters 3.29 W as signed off, 2.28 W with SRAMs counted once
   power once: PASS

Fault cases
-----------

``make power-once-fault`` runs the script on the inputs of ``tests/cases/power_once/``: a folder with no report,
an instance report without SRAM instances, and one with a line of four fields. Each failed with its message:

.. code-block:: text

   power once: FAIL, no report ./tests/cases/power_once/absent/report.json
   power once: FAIL, ./tests/cases/power_once/no_sram/power/instances.tsv has no SRAM instance (cell matching ^fakeram)
   power once: FAIL, ./tests/cases/power_once/unparsed/power/instances.tsv line 7 is not parsed: 'u_window/slot_q[3]$_DFF_P_\tSDFHx1_ASAP7_75t_R\t1.1e-07\tnan?'
   power once: every bad input failed, as it must

Every figure is an estimate: the SRAM models are typical-only, and the specification's SRAM figures are figures of
the specification, not measured. No power check was run again, and the sign-off figures stay as recorded. The
deep-memory derivative takes a ``[[build]]`` entry of its own in ``scripts/power_once.toml`` when its runs exist
(its SRAM ``fakeram7_2048x39`` at 8.3 mW in its limits).
