rev13-builds: the other builds on release 1.3's sources
=========================================================

The 1 GHz grade, the low-power build and both derivatives were laid out on the 1.3 sources, each with its own
settings and thread counts (``make GRADE=1ghz|lp|p6|dm tile cluster-tile-views cluster cluster-views``), from
commit 708360b, and the sign-off command's bench check (``--only bench``) ran on the cluster of three of them.
None was signed off in this work.

.. list-table::
   :header-rows: 1

   * - Build
     - Layouts
     - Final setup / hold, tile and cluster (layout stage)
     - Overflow, router violations
     - Bench check
   * - 1 GHz grade
     - tile-35, cluster-36
     - +59.7 / +11.6 ps, +55.2 / +11.6 ps (7_final; the grade's trim and ECO stages follow)
     - 0, 0
     - not run on its own cluster; its RTL and bench are release 1.3's (rev13-record)
   * - Low-power build
     - tile-36, cluster-37
     - +74.6 / +16.2 ps, +102.2 / +10.8 ps
     - 0, 0
     - blp13: 16 of 16
   * - Six-processor derivative
     - tile-37, cluster-38
     - +73.2 / +10.6 ps, +108.0 / +10.6 ps
     - 0, 0
     - bp613: 14 of 16, then 16 of 16
   * - Deep-memory derivative
     - tile-38, cluster-39
     - +174.9 / +10.7 ps, +159.9 / +10.0 ps
     - 0, 0
     - bdm13: 16 of 16

The first bench check of the six-processor cluster failed two runs:

::

   fail run/test=backpressure: BENCH FAIL, after: ERROR cycle 85966: the stop procedure did not end in 3 rounds
   fail run/test=regmap,ring_ns=10: BENCH FAIL, after: ERROR cycle 33317: ring  read node 8 register 2:
     read 1ec61308, expected 1ec61208

In the ``queue_space`` phase of ``backpressure``, one tile slowed by the withheld east credits still ran at CYCLES
3 when the others had stopped at 4. The stop procedure ran the stopped tiles on, so the two groups took turns a
design cycle apart (``3r 4 4 4``, ``4 4r 4r 4r``, ``4r 5 5 5``, ...). The procedure now writes 0x5 only when no
tile runs or a running tile has reached the lowest stopped count, and waits otherwise (bench of commit 5a318c8,
and *Yampah-LEC interface*, Registers). The derivative's bench patch held literal 1.2 values of ``INFO`` and
``TILE_INFO``, now 0x1EC6_1308 and 0x1360 + node. The second check passed 16 of 16; its twelve runs took 68 s
together, beside another sign-off run, against the 40 s that the sign-off command asks (the derivative's bench took
46 to 49 s alone before, ``runs/bench-time.rst``).

The deep-memory bench passed at the sign-off command's default start. Its own RTL build from bdm13, run with
``+test=reset_ring +verilator+rand+reset+2`` and seeds 2 and 3, failed as in ``runs/dm-record.rst``
(``ring read node 2 register 2: read 00000004, expected 00000000``), so the three rows of ``signoff/pending``
stay.
