bench-time: each build's cluster bench, timed alone
===================================================

The sign-off command asks that a bench's runs stay under 40 s together, because gates and mutants repeat them
(``signoff help function``, *bench*). The six-processor derivative's runs took 39.9 s in its tile run and 32.0 s in
its cluster run of signoff-08, beside a layout. Each build's cluster bench was therefore run through the sign-off
command's bench check, one build at a time, with nothing of this work beside it:

::

   make eco-src p6-src
   make GRADE=lp lp-src
   scripts/bench_time.sh cluster cluster_1ghz cluster_lp cluster_p6
   BENCH_TIME_OUT=build/bench_time/retry BENCH_TIME_IDLE=1.5 BENCH_TIME_SEQUENTIAL=1 \
     scripts/bench_time.sh cluster_p6 cluster cluster_1ghz cluster_lp
   BENCH_TIME_OUT=build/bench_time/retry2 BENCH_TIME_IDLE=1.5 BENCH_TIME_SEQUENTIAL=1 scripts/bench_time.sh cluster_p6

Each configuration runs ``signoff run signoff/NAME.toml --only bench --out build/bench_time/.../NAME``, without
``-j``, and the twelve runs of the bench start together after the bench is built. The figure is the
command's ``rtl_simulation_s``, the runs' processor seconds added up. With ``BENCH_TIME_SEQUENTIAL`` the script
then runs the same built runs again one at a time, from their ``.cmd`` files, and adds up their processor seconds.
``make bench-time`` runs the first form; ``BENCH_TIME_CONFIGS`` names the builds, and ``BENCH_TIME_SOURCES`` the
targets that make their sources (``dm-src`` for the deep-memory derivative).

Machine load
------------

The machine (15 cores, one thread each, 32 MB of shared L3 cache) was idle when the first round began at 02:55
(1-minute load 0.23). Other work started during the first build's run: a build of another bench and a placement
on eight threads. Only release 1.2's run of the first round ran alone. For the second round the script waited
before each build until the 1-minute load was 1.5 or less. One single-threaded compile of other work ran through
the whole second round, and the load after each run includes the bench's own build on four threads.

Results
-------

.. list-table:: Cluster bench through the sign-off command, seconds (40 s wanted for the runs together)
   :header-rows: 1

   * - Build
     - Round
     - Load before / after
     - Wall time
     - Bench check (build and runs)
     - Runs, as the command counts them
     - Runs one at a time
   * - Release 1.2
     - 1
     - 0.23 / 3.75
     - 222.3
     - 219.8
     - 23.2
     - 25.2, 22.7 (load 4 to 6)
   * - Release 1.2
     - 2
     - 1.28 / 2.57
     - 201.9
     - 199.4
     - 22.5
     - 21.4
   * - 1 GHz grade
     - 1
     - 3.75 / 5.58
     - 255.3
     - 252.8
     - 26.3
     - 25.0, 27.4 (load 4 to 6)
   * - 1 GHz grade
     - 2
     - 1.50 / 2.07
     - 226.9
     - 224.9
     - 23.0
     - 22.4
   * - Low-power build
     - 1
     - 5.58 / 4.82
     - 235.1
     - 232.6
     - 26.6
     - 24.8, 26.4 (load 4 to 6)
   * - Low-power build
     - 2
     - 1.42 / 1.25
     - 242.8
     - 240.6
     - 25.7
     - 24.6
   * - Six-processor
     - 1
     - 4.82 / 5.74
     - 393.4
     - 390.7
     - 54.2
     - 48.0, 52.0 (load 4 to 6)
   * - Six-processor
     - 2
     - 1.45 / 2.91
     - 356.3
     - 354.2
     - 48.9
     - 34.2
   * - Six-processor
     - 3
     - 1.17 / 3.56
     - 381.2
     - 378.9
     - 46.3
     - 39.2 (load rose to 4)

Every run gave ``PASS bench 16 of 16 items passed`` and SIGNOFF PARTIAL. The runs one at a time of round 1 were
made after the round, at a load of 4 to 6, twice each.

Release 1.2, its 1 GHz grade and the low-power build keep their runs at 22.5 to 25.7 s as the command counts them,
well under 40 s, and one at a time within 5% of that. The six-processor derivative's cluster bench is over 40 s as
the command runs it: 46.3 and 48.9 s with the machine nearly idle, 54.2 s beside other work. One at a time its
runs take 34.2 to 39.2 s. Its runs slow down by 18% to 43% when all twelve run together, where release 1.2's slow
by 5%. Each derivative run holds 34 MB (``allocated`` in the workload run's log) against 23 MB, and twelve of them
outgrow the shared cache; this is the likely cause and was not examined further. In signoff-08 the same bench
counted 32.0 s, because in a whole sign-off run the bench's runs start over several minutes beside the other
checks and few of them run together.

The figure therefore depends on how many runs go together. The derivative's bench is at 34 to 39 s in processor
time and over 40 s when its twelve runs start at once, so it has no margin for the gates and mutants that repeat
it. The deep-memory bench, which must stay under 36 s alone, takes ``make bench-time BENCH_TIME_CONFIGS=cluster_dm
BENCH_TIME_SOURCES="eco-src dm-src" BENCH_TIME_IDLE=1.5 BENCH_TIME_SEQUENTIAL=1``, which records both counts.

A configuration that does not exist stops the script:

.. code-block:: text

   bench time: no signoff/cluster_none.toml
   (exit 1)

``runs/runs.csv`` holds layout figures (stage, slack, overflow, DRC, area), so these runs have no row there.
Not run: the tile benches, whose runs signoff-08 gave as 39.9 s for the derivative, and the bench check with
``-j`` set, which may start fewer runs together.
