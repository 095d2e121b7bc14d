rev13-repair: the four RTL faults of release 1.2 and their tests
==================================================================

Release 1.3 repairs four faults that every build of release 1.2 carried, in ``west_gearbox``, ``east_gearbox``,
``cycle_barrier``, ``sequencer``, ``tile_regs``, ``xbar`` and ``xbar_output`` (``eco/rev13/rtl.patch``), and adds
one bench test for each (``eco/rev13/tb.patch``). Each test was run on release 1.2's RTL with the 1.3 bench
(build *mix*) and on the 1.3 RTL (build *src*), RTL simulation at -O0, in working copies of the 1.2 sources. The
sign-off command's bench check then ran the merged bench on the 1.3 cluster (run b13, below).

Cycle markers owed
------------------

A port sent a marker while its local parity differed from the parity last sent, so two changes of the local
parity while a marker waited for a credit cancelled. Each port now counts the markers it owes (two bits) and
sends each with its own parity. With the neighbor enabled at both ends, the barrier rules bound the count to
two: tiles start ``d + 2`` only once the cluster parity has reached ``d + 1``, the cluster parity needs the
neighbor's marker, and a neighbor that waits for this cluster's markers is at most one ahead of them. A bench
check (``check_markers_owed``) compares design cycles started with markers received and fails above that bound;
it was seen to fail with the partner ignoring the markers and holding credits for 2,500 cycles ("east port owes 4
cycle markers, more than 3").

Test ``marker_owed``: seven tiles and ``EAST`` in the barrier, the eighth tile using up the east credits, the
partner holding its credits across two changes of the local parity.

::

   mix: ERROR cycle 13849: the cluster never sent its east marker of cycle 6 ... BENCH FAIL
   src: 10 west and 10 east markers for 10 local parity changes, at most 2 east markers owed ... BENCH PASS

Neighbor two design cycles ahead
--------------------------------

The barrier compared each neighbor's one-bit parity with the cluster parity, so a neighbor two markers ahead
looked unmoved. It now counts each neighbor's markers ahead of the cluster parity (two bits), and a neighbor with
one counted counts as flipped. Because a link reset clears the east parity level, the barrier takes the east
port's reset (``east_rst_n``) and counts the first east marker after it only when the last one counted had parity
0, so the marker that a partner at parity 1 sends again is not counted twice.

Test ``barrier_ahead``: ``BARRIER_MASK`` 0x3FF, the east neighbor two design cycles ahead and the west neighbor's
marker of cycle 3 four design cycles late (``+ahead_west`` swaps them).

::

   mix: ERROR cycle 14858: tile 1 never reached cycle 5 step 2 (seen cycle 3 step 2) ... BENCH FAIL
   src: BENCH PASS

With only the gearboxes repaired, ``marker_owed`` passed and ``barrier_ahead`` failed; with only the barrier
repaired, the other way round.

Stop over the ring
------------------

The stop was the level of ``RUN`` at each wrap, so the procedure of writing ``RUN`` 1 and then 0 worked only while
two ring frames (476 ``clk_core`` cycles at a 100 MHz ring) took less than a design cycle. ``CONTROL`` gains
``ONCE`` (bit 2): with it set, ``RUN`` clears in the cycle that executes step 255, which the sequencer sees at the
same wrap, so a write of 0x5 runs exactly one design cycle. A tile held at step 0 with ``RUN`` at 0 now stops
there. The stop procedure of every bench test now writes 0x5 to the lowest stopped tiles, and fails after three
rounds.

Test ``stop_rounds``: tiles exchanging nets with late sends, ``RUN`` 0 in tiles 0, 2, 4 and 6 just before a
broadcast 0, tile 7 held at step 0 when ``RUN`` falls, then up to eight rounds of the procedure.

::

   mix, +ring_ns=10: tile 7 held at step 0 reads 000aff01 after RUN 0, expected 000aff00;
                     the stop procedure did not end in 8 rounds ... BENCH FAIL
   src, +ring_ns=10: 1 round (9 9r 9r 9r 9r 9r 9r 10, then all 10) ... BENCH PASS
   src, default ring, +period_ns=1.0, +ring_ns=4, 6 and 20, a random start: BENCH PASS

With ``+stop_procedure=old`` (``RUN`` 1 then 0) the 1.3 RTL still fails at a 100 MHz ring, ``CYCLES`` rising by one a
round, as the repaired specification replaces that procedure. The ``regmap`` test writes 0xFFFF_FFF9 for its long
run, since 0x...FD now sets ``ONCE``, and checks a write of 0xFFFF_FFFD.

East flits in a link reset
--------------------------

The east port cleared its ready only at the first net edge that saw the reset and dropped what the crossbar
wrote during it, and the crossbar registered that ready once more, so up to three granted flits were discarded.
The crossbar's output now has a hold (``out_hold``, high only for the east while the port's net side is in reset)
that keeps the registered flit and grants nothing; the port takes the flit on its first net edge out of reset.
``EAST_LOST`` no longer counts the crossbar's flit. The hold comes from the synchronized link reset on
``clk_link``, whose edges are ``clk_net`` edges, so it is a one-net-cycle path like the port's other reset paths.

Test ``reset_link_hold``: a link reset alone while tiles 0 and 1 send east in bursts and the partner returns a
credit every ``clk_link`` cycle, timed once with a flit already in the crossbar's output register and once before
the first grants.

::

   mix: ring read node 8 register 1: read 00000001, expected 00000000;
        east nets of the burst of step 120 held through the link reset never arrived ... BENCH FAIL
   src: 12 of 12 east nets of the held burst arrived (both resets) ... BENCH PASS

A unit bench of ``xbar_output``, ``rr_arbiter`` and ``east_gearbox`` (outside the repository) lost 3, 2 and 1 flits
with ``lost`` set at the issue's three offsets on 1.2 and delivered all with ``lost`` clear on 1.3.

The twelve sign-off runs
------------------------

The sign-off command takes twelve bench runs at most, so the four tests run inside four of them, after their
main test: ``credits`` (``marker_owed``), ``backpressure`` (``barrier_ahead``), ``slow_stop`` and ``regmap +ring_ns=10``
(``stop_rounds`` at the default and at the 100 MHz ring) and ``reset_link`` (``reset_link_hold``). Each also runs
alone by its name. Run b13, the sign-off command's bench check of ``cluster_rev13`` on the 1.3 sources
(``--only bench``), passed:

::

   PASS  bench        16 of 16 items passed, 596 s
   figures: bench_workload_start_ns=47700 bench_design_cycle_clocks=256 bench_cut_net_clocks=12

Its longest run, ``token_waits``, took 6.1 s of wall time and ``regmap +ring_ns=10`` 5.9 s.

Not run or weak
---------------

- The east marker that a partner loses in its own link reset while it has parity 0 is never sent again; the
  partner's next marker (parity 1) is then taken for the one sent again, and the clusters can wait for each
  other. Release 1.2 handled that case and instead counted a false flip in the more common one. No test covers
  it, and the bench's ``reset_link`` runs with ``EAST`` clear, so the barrier's east resynchronization is not
  exercised.
- Not tested: a write of 0x5 refused while ``CLEARING``, and a write of ``CONTROL`` in the cycle of the wrap.
- The reference model takes a memory read's response as usable 14 ``clk_core`` cycles after its step, where the
  RTL path gives 16 or 17 (*Yampah-LEC interface*, Compiler rules), so the bench would call a schedule that awaits
  a read 14 to 16 cycles after it on time. The held bench is unchanged in this.
- The deep-memory derivative's ``reset_ring`` still fails from random starts on the 1.3 sources (its RTL bench,
  seeds 2 and 3, in the build of run bdm13). Its one-cycle waits on processor 2 fit a memory read awaited 16
  cycles after its step, which the RTL delivers in 16 or 17 cycles depending on the net phase, against the
  model's 14; that reading is not yet checked against the program.
- ``reset_link_hold`` relies on design cycles of exactly 256 clocks and on tiles 0 and 1 starting close together;
  it fails, rather than passing, when that changes.
