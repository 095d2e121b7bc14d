dm-record: recording sign-off runs of the deep-memory derivative
=================================================================

Whole sign-off runs with ``--record`` of ``tile_dm`` and then ``cluster_dm``, one after the other, on the
layouts that ``make GRADE=dm dm-layouts`` built at 7 threads from commit a9c52cc (RTL patch 0d99f9f, bench
patch 053333c). They wrote the derivative's rows of ``runs/signoff.csv``. Neither level is signed off:

::

   SIGNOFF FAIL tile_dm (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cluster_dm (not signed off): 27 passed; failed: gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every layout, timing, equivalence, crossing, bench, coverage and mutant check passed at both levels. The one
failure is the gate-level simulation of the bench run ``reset_ring``:

::

   FAIL  gatesim      22 of 24 items passed, 774 s
     fail final/test=reset_ring: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR cycle 39891:
       ring  read node 2 register 2: read 00000004, expected 00000000

Tiles 2 and 5 read ``ERRORS.WAITED`` as 1 after the bench clears it in step, where the reference model allows no
wait. The RTL fails in the same way from a random start (``+verilator+rand+reset+2``, seeds 2 and 3; seeds 1, 4, 5
and 6 pass), while the bench's own runs start from the sign-off command's default state and pass. The
six-processor derivative's bench passes ``reset_ring`` from the same random starts, so the cause lies in what the
derivative adds, its RTL or its bench (the memory traffic of the workload program or the model's bound on memory
responses). It was not found in this session; ``signoff/pending`` lists the three items, and the release run
signoff-09 was not made.

Run dm-debug-1 (a later session, on the same sources) narrowed the failure without finding its cause. The bench's
RTL build was made again with ``flow/dm/debug/token_wait_monitor.sv`` bound into it, which prints each tile's
token waits, and ``reset_ring`` was run from ``+verilator+rand+reset+2`` with seeds 1 and 2. Seed 1 passed and
showed no token wait in any tile after the clear in step (core cycle 35247). Seed 2 failed as before and showed
two waits after it, both in design cycle 5 at parity 1: tile 5 at step 56, processor 2 awaiting slot 1, and
tile 2 at step 98, processor 2 awaiting slot 5, each held for one ``clk_core`` cycle. The east link's credit
timing also differs between the two starts (46 words of one flit and 8 of two, against 38 and 12), so a random
start moves the link side's phase against ``clk_core``. Not yet read: whether slots 1 and 5 carry memory
responses or cut nets in that program, and from that whether the model's bound or the RTL is wrong. The
emulated-memory unit's pipeline registers ``stage1_q``, ``stage2_q`` and the response payloads have no reset
(only their valid bits do); that is where the next run looks first.

.. list-table:: Figures of the recording runs (slow corner for setup, fast for hold)
   :header-rows: 1

   * - Figure
     - tile_dm
     - cluster_dm
   * - setup / hold slack
     - +183.4 / +10.1 ps
     - +104.6 / +9.1 ps
   * - cells after synthesis / placed
     - 13,628 / 15,480
     - 16,508 / 24,209
   * - die
     - 62.532 x 123.120 um (release 1.2's)
     - 272.484 x 436.050 um (release 1.2's)
   * - power, sustained window (typical corner, estimate)
     - 15.895 mW
     - 170.001 mW
   * - of which macros (tile: its SRAMs; cluster: the eight tiles and four SRAMs)
     - 12.857 mW
     - 165.467 mW
   * - static IR drop
     - 0.33%
     - 0.52%

The own checks of the flow's full pass are in ``runs/cluster-32.rst``. The power figures count each SRAM
twice (see *SRAM power counted once* in the integration notes); they were not yet run through ``make
power-once``.
