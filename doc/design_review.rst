Design review
=============

*Yampah-LEC plan* was reviewed before any design work, from the requirements
and the plan alone. Concrete cases were worked through the plan step by step
(area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards), its
budgets were recomputed, and only faults that could be shown with a failing
case were reported. Every finding's fix is in the plan, and no requirement was
eased. One fault was found twice, in different cases, and is recorded once as
R4. The table gives each finding with the testbench run or the project's own
check that covers it. Testbench runs are named as the bench names them
(``+test=NAME``), and own checks by their make target.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A divider clear held for the whole core reset stops ``clk_net`` and
       ``clk_link``, so the reset ends before their first edge. Tokens,
       packers, crossbar buffers and arbiters carry their old or unknown state
       into the new run.
     - high
     - ``div_clear`` is a pulse of a few ``clk_core`` cycles at the start of
       each core reset, held only while ``test_mode`` is 1. The core reset
       outlasts it by at least 8 ``clk_core`` cycles.
     - ``make reset-x``, ``reset_core``
   * - R2
     - With one word buffered and three credits held by the PCS,
       ``rst_link_n`` alone drops words that the PCS may still send. On
       release the link is dead or the PCS holds 6 credits for 4 slots, and on
       the west port the half-flit pairing slips.
     - high
     - A reset of a credit port's domain is a link reset. The port discards
       arriving words and returns no credit in reset, and on release grants
       its full depth and restarts the half-flit phase. The partner resets its
       side in the same window, and lost cut nets set a sticky error bit.
     - ``reset_core``, ``reset_link``
   * - R3
     - The PCS withholds east credits for 800 ``clk_core`` cycles, and tile
       2's input buffer backs up behind an east-bound flit while tile 2 keeps
       stepping. Its packer overflows and tile 5 waits for a dropped token,
       and memory requests under eight-way contention fail the same way.
     - high
     - The registered stall has a second term, set when the step's sends or
       memory requests do not fit the free entries of their queue. It is
       computed one stage early from registered occupancy.
     - ``credits``, ``slow_stop``
   * - R4
     - Tile 7 loses 12 cycles per design cycle in the memory arbiter while
       tile 0 never waits, until tile 0's next value of a net overwrites one
       that tile 7 has not read. A tile stalled for 254 cycles, or stopped for
       loading, reads the next cycle's value and then waits for ever.
     - high
     - Receive slots and tokens have two copies chosen by the design-cycle
       parity that every flit carries. The cycle barrier keeps every tile
       within one design cycle, and a write over a set token raises a sticky
       overrun error. The integration rules keep neighbor clusters within one
       design cycle.
     - ``slow_stop``
   * - R5
     - The divider and divider-clear flops are on the scan chains, and a
       flush leaves two tiles' dividers at opposite values. Their ``clk_net``
       stay one ``clk_core`` cycle apart until the next core reset.
     - high
     - The ``div_clear`` registers and the divider counters stay off the
       chains, so they keep loading the clear during shift and all ten
       restart together.
     - ``make divider-phase``, ``make scan-shift``
   * - R6
     - The crossbar lowers ``net_tx_ready`` just before a net edge while the
       tile's boundary register still shows it high. The tile moves past flit
       F, which is lost and later sent twice, setting a token that was
       already consumed.
     - high
     - Every receiver that faces a registered boundary takes every valid flit
       that arrives up to two net cycles after it lowers ready, so ready is an
       almost-full signal with a skid of two entries.
     - ``backpressure``
   * - R7
     - The SRAM samples address 41 on the edge that sets the stall for step
       40, so step 41 is skipped and the next stall is decided from the wrong
       word. Lowering ``ce_in`` to hold the output reads X.
     - high
     - During a stall the sequencer presents the last sampled address again
       with ``ce_in`` high and the instruction register holds. The stall is
       recomputed each cycle from the held instruction and gates the send
       queue and memory requests.
     - ``token_waits``
   * - R8
     - Step 11 ends on a ``clk_core`` edge that is not a net edge, evaluate
       moves on to step 12, and processor 0's send is never packed.
     - high
     - Each step's sends are written into a send queue on ``clk_core`` at the
       end of evaluate, and the packer drains it at the net rate.
     - ``latency``, ``workload``
   * - R9
     - Four processors send to four tiles in one step. One flit leaves per
       net cycle, so the fourth cut net is used 18 or 19 cycles after
       evaluation.
     - medium
     - None keeps 14 cycles for four destinations on one 32-bit port at
       425 MHz. The specification states that 14 cycles hold for one flit per
       tile per step pair and that each further flit adds 2, and the compiler
       schedules with that rule.
     - ``latency``
   * - R10
     - With only the sequencer and instruction register in the strip (about
       160 um2 in 2,464 um2), the south band takes about 2,240 um2 of cells in
       2,904 um2 (77%) and about 75,000 um of read-port wire.
     - high
     - The window and read ports take an inverted T made of the south band
       and the strip, with the operand fields at the junction. The plan gives
       an area table per region at 48%.
     - ``make check-tile``
   * - R11
     - Instruction register clock-to-output (97 ps), 40 to 80 um of wire
       (65 ps) and an 8-to-256 decode (240 ps) ahead of the read mux give
       about 1,290 ps with OCV against 1,141 ps.
     - medium
     - The operand addresses are partly decoded between the SRAM output and
       the instruction register, where about 800 ps of slack is left. The
       operand fields stand beside the read ports, and LVT and SLVT are
       allowed on the path.
     - ``make cluster-flat-timing``, ``make tile-slack-table``, tile timing of run tile-11
   * - R12
     - From a south pin up the channel to the band's center is 235 um, and on
       to a corner tile's clock pin another 210 um. That costs 300 to 337 ps
       at RVT before the tile, so with the tile's 340 ps the insertion passes
       710 ps.
     - medium
     - ``clk_core`` and ``clk_ring`` enter at the west end of the band, about
       357 um from the farthest tile clock pin, with LVT clock buffers
       allowed. The cluster tree's share is 300 ps.
     - ``make cluster-clock-checks``
   * - R13
     - In ``shift`` the bypass mux drops the divider's clock-to-output (82 to
       96 ps at SS). Registers balanced in ``func`` then sit about 90 ps ahead
       of the ``clk_core`` registers, and skew exceeds 100 ps.
     - medium
     - The ``clk_core`` input of each bypass mux passes a delay matched to
       the divider's clock-to-output, and skew is measured in both modes.
       Since R15 no bypass mux remains, so the matched delay is not needed.
       The clock gate serves both modes, and the divided trees have the same
       insertion in ``func`` and ``shift``.
     - ``make cluster-clock-checks``
   * - R14
     - Tiles 0, 3, 4 and 7 are about 111 um across and 99 um up or down from
       the middle of the band, so their pins are 210 um from the crossbar,
       not 150 um.
     - low
     - The crossbar's input and output registers for each tile port stand
       next to that tile's pins, and the figure is corrected.
     - ``make cluster-flat-timing``

Later changes
-------------

These findings came up during the design and changed the architecture. Each
was reviewed in the same way, with a failing case, and its fix is in the plan
or in *Yampah-LEC interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - A divided clock driven by a flop rises one delta after ``clk_core`` in
       zero-delay simulation, at RTL and at gate level. The ``clk_net``
       registers then read ``clk_core`` registers that were already updated
       on the same edge. Simulation shows one net cycle less latency and more
       skid margin than the silicon has.
     - high
     - Every divider is a clock gate (``ICGx2``) whose enable comes from a
       counter on ``clk_core``, with its test enable on ``test_mode``. The
       gate's output rises in the same delta as ``clk_core``. In ``shift`` the
       same gate is held open, so no bypass mux or matched delay remains.
     - ``make divider-phase``, ``make scan-shift``, ``latency``,
       ``backpressure``
   * - R16
     - The plan keeps the processor count that brings the tile nearest
       22,000 cells after synthesis. Trial synthesis at SS with the 1176 ps
       clock gives 13,558 cells for four processors and 17,244 cells for six.
       Six is nearer, but a tile then holds three SRAMs, the cluster 28 SRAM
       macros against the 20 that the requirements fix, and synthesis
       estimates a setup slack of -90 ps.
     - medium
     - ``PROCESSORS`` stays 4, and the floorplan follows the measured tile.
       The plan records the trial figures and the reason.
     - synthesis and layout of the tile (run tile-11), ``make check-tile``
   * - R17
     - With ``cycle_parity`` changing at step 255, a tile that waits long at
       step 0 can see its one-bit parity match the barrier's again, so
       ``cycle_go`` is high for the wrong reason. A tile could then start
       design cycle d+2 while another is still in d.
     - high
     - ``cycle_parity`` takes the new parity when the tile executes step 0.
       The check of step 0 therefore always sees the barrier as the previous
       design cycle left it.
     - ``slow_stop``, ``token_waits``
   * - R18
     - The four-state reset simulation showed that a tile's ring logic can
       issue a register access from its power-up state if the core reset ends
       before the ring reset has acted.
     - high
     - At power-up, ``rst_core_n`` stays low until ``rst_ring_n`` has been low
       for four ``clk_ring`` edges, as the Resets section of *Yampah-LEC
       interface* requires.
     - ``make reset-x``

Second review
-------------

A second review of the plan worked six more cases through it. Each was then
shown on the design by a directed test. Four of them failed on the plan as
written and were fixed in the plan, the specification and the RTL (R19, R20,
R21, R23). Two describe faults that the plan's wording allowed but the RTL
had already avoided (R22, R24); they are kept with the test that shows it.
Each test below was also run on a broken setting or a broken copy of the
RTL (named in the table) and failed there.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R19
     - A west neighbor sends one net per design cycle to tile 0, and nothing
       flows back. Tile 0 is stopped over the ring at step 100 of cycle d,
       but the barrier compares only the local tiles, so the neighbor runs on.
       Its flit of d+2 fills the copy that tile 0 still reads in d, after
       the token was consumed, so no overrun is raised.
     - high
     - The barrier keeps a local parity, which each link port sends to the
       neighbor as a cycle marker (destination 14). With bit 8 or 9 of
       ``BARRIER_MASK`` set, the neighbor's marker takes part in the cluster
       parity like a tile.
     - ``neighbor`` and ``neighbor_east`` in ``slow_stop``; fail with the
       neighbor bits clear
   * - R20
     - Tile B stalls at step 20 of cycle d for a late token, while tile A
       finishes d and writes word X at step 5 of d+1. B then reads X at step
       30 of d and gets d+1's value. The memories have no copies and no order
       by design cycle.
     - high
     - Each tile queues a cycle marker into its memory requests at step 0.
       The arbiter holds a tile's requests behind its marker until every
       enabled tile has passed the marker of the same design cycle.
     - ``late_order`` in ``token_waits``; fails with tile 5 out of
       ``BARRIER_MASK``
   * - R21
     - Each cluster synchronizes its own reset pin. This one leaves reset at
       cycle 0 and grants its four credits at once, the neighbor leaves reset
       at cycle 20 holding no credit, and the credits are lost. The link
       carries nothing until the next reset.
     - high
     - A port grants its initial credits 32 ``clk_core`` (west) or 8
       ``clk_link`` (east) cycles after its reset ends, and the integration
       notes bound the two ends' difference to half of that.
     - ``reset_core`` and ``reset_link`` with partners leaving reset early
       and late; fails with the partner's wait skipped
   * - R22
     - At power-up ``rst_core_n`` is low from the start, and a clear pulse
       made at the start of reset may never come from the random power-up
       state, so the dividers keep random phases.
     - high
     - None needed in the RTL, whose clear starts when the synchronized
       input rises and whose counter is held while it is low. The plan now
       says so.
     - ``make divider-phase`` (power-up case, four-state from an unknown
       start)
   * - R23
     - Tile A evaluates a net at step 250 of cycle d for use at step 8 of
       d+1 in tile B. The flit carries d's parity and fills the copy that B
       no longer reads, so B waits for ever.
     - high
     - Sends and read requests of the late steps (242 to 255) carry the next
       cycle's parity, and a late step that sends waits for ``cycle_go``.
       The compiler rules say which nets are sent late.
     - ``late_order`` in ``token_waits``; fails with tile 5 out of
       ``BARRIER_MASK``
   * - R24
     - With four free send-queue entries, steps n and n+1 each send four
       nets. The stall for n+1 is decided from the registered occupancy
       before n's entries are pushed, so the queue overflows.
     - medium
     - None needed in the RTL, which counts the entries of the step in
       Evaluate before it decides the stall. The plan now says so.
     - ``queue_space`` in ``backpressure`` (192 east nets under withheld
       credits, and back-to-back memory writes); ``backpressure`` fails on a
       copy of the RTL whose stall leaves out the step in Evaluate

Closure review
--------------

A reading of the signed-off layouts, constraints and records before the final sign-off found the cases below.
None of them changed the RTL. Each fix was judged on the run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R25
     - Synthesis gains 1% of cell area after a late RTL change. The tile's core, sized from each synthesis at
       48%, grows, and the cluster's die, derived from the tile, moves with it after the outline was frozen.
     - medium
     - Both outlines are settings (``CORE_SIZE``, ``CLUSTER_DIE``), and the floorplan reports the utilization
       that results. The specification's limits hold the die area.
     - tile-12 (identical to tile-11); sign-off goal ``die_area_um2`` at both levels
   * - R26
     - An integrator places the cluster by its abstract. Every M7 strap stands 9 nm past the north and south
       die edges, because the grid ends straps half a rail's width past the core and the core was the die.
       The plan also gave outlines of an earlier tile (62.42 x 122.85 um).
     - medium
     - The core starts two rows inside the die, and the plan gives the frozen outlines.
     - ``make handoff-readback`` (GDS within the abstract's size) on cluster-12
   * - R27
     - A tile's four ``clk_net`` registers are timed as ``clk_core`` in flat timing, so no flat figure exists
       for the tiles' ``clk_core`` and ``clk_net`` crossings.
     - medium
     - Flat timing defines ``clk_net`` on every tile's divider gate. A third table times the cluster on the
       tile's timing model, and every table covers all 25 clock pairs with a note for each empty entry.
     - ``make tile-slack-table``, ``cluster-model-timing``, ``cluster-flat-timing``; ``slack-table-fault``
   * - R28
     - The south tile row's pin edge lies 0.15 um inside a 0.57 um gcell. The clock nets to the tile clock
       pins find too little capacity there, and the global route ends with six edges over capacity.
     - low
     - The tile rows stand on multiples of 5.13 um, so every pin edge is on a gcell line, and the cluster
       routes with overflow not allowed.
     - cluster-12 (zero overflow in both global routes)
   * - R29
     - The cluster has no abstract and no timing model, so a chip with sixteen clusters must time each one
       flat. A model cannot carry the forwarded ``clk_link_out``.
     - medium
     - ``make cluster-views`` writes both. ``constraints/cluster_integration.sdc`` restores the forwarded
       clock and the link cycles for each instance.
     - ``make handoff-readback``: largest difference against the netlist 44.3 ps (SS) and 24.5 ps (FF), on
       the east ports, pessimistic
   * - R30
     - Sixteen clusters share one ring from the board controller. The node field addresses a tile or the top
       within one cluster, so every cluster performs each write, and a read returns the last cluster's data.
     - medium
     - None in the RTL, which is frozen. The integration notes give each cluster a ring of its own.
     - none (a chip-level rule)
   * - R31
     - Mutants of the east gearbox's empty-flit skip, of a send-queue entry written by a processor that does
       not send and of a slot clear survived the bench, because nothing timed the east credits, no send
       queue filled while steps without sends ran, and no late-step net reached a slot before its other
       copy was awaited.
     - medium
     - The bench times each east word's credit turnaround, and ``latency`` runs a second program that fills
       tile 0's send queue behind withheld credits. Survivors that no short test reaches are listed with
       the reason in the sign-off record.
     - ``workload`` and ``latency``; each check failed on a copy of the RTL with its mutation

Release 1.1 review
------------------

A reading of the release 1.0 hand-off from the side of chip integration and of later metal-only changes found
the cases below. Release 1.1 changes the base layers once, so that the next release can be a metal-only
change on it. The revision registers are the one RTL change, made because a metal-only release must be told
apart from its base by software.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R32
     - After the base layers are made, a wrong stall condition, a port's control, a register's reset or enable
       or a missing register stage can be mended only with new base layers, because neither level has a spare
       cell.
     - high
     - Spare groups (two scan flops, a tie cell and eleven gates) on a 15 um grid in the tile and a 30 um grid
       in the cluster, inserted after global placement, fixed, gates under ``dont_touch``, flops clocked and
       in the chains. The plan derives the mix, the pitch and the distance.
     - ``make spare-check`` on each level's final database; ``spare-check-fault``
   * - R33
     - A chip with a metal-only change reads the same as its base, so software cannot tell which design it
       runs.
     - medium
     - ``TILE_INFO`` and the top's ``INFO`` carry a revision field. Each bit comes from its own tie cell with
       the other tie cell abutting it, so metals alone can set the field.
     - ``regmap`` run (fails on a copy of the RTL with revision 1.2 at either level); ``make spare-check``
       (revision pairs)
   * - R34
     - The README names release 1.0 by a tag that the repository does not carry, so an integrator cannot
       find what was signed off.
     - low
     - The README names each release by its build commit, documents commit and sign-off run, in one table.
     - README
   * - R35
     - The cluster's abstract and DEF list the band's M1, M2 and M6 supply shapes at the die edge as supply
       pins, so a tool at the next level may connect to them.
     - medium
     - The power grid stage keeps supply pins on the pin layer only, the abstract writer's output keeps supply
       pin shapes on that layer and moves any other into the obstructions, and the read-back fails on a
       supply pin shape off the pin layer.
     - ``make handoff-readback`` (failed on the 1.0 cluster abstract with 650 M1, 650 M2 and 162 M6 shapes
       per net); ``handoff-readback-fault``
   * - R36
     - The specification gives the east credit turnaround as exactly 2 and 3 ``clk_link`` cycles, and the bench
       compared one-flit with two-flit words only, so a credit one cycle late passed.
     - medium
     - The ``credits`` run ends with a probe of 96 words with the tiles stopped and checks every credit at
       exactly 2 or 3 cycles. Every other word is held to no earlier than that. The interface states where
       arrival and return are measured, and the in-order rule.
     - ``credits`` (fails on a copy of the east gearbox with one cycle of credit delay, and on one that
       credits a two-flit word after its first flit)
   * - R37
     - Tiles started by one broadcast write start in different cycles, so a tile can hold its first steps for
       a token from a tile that has not started. ``WAITED`` is then set in the first design cycles of every
       run, and software that reads it at the stop cannot tell a late value from a late start.
     - medium
     - The interface tells software to clear the flags, with a broadcast write, once the tiles run in step,
       and gives the reason. The flag is set by any held step with a token missing, at a start too, so it is
       never hidden.
     - ``token_waits`` (its last phase: a tile held at its start, then cleared in step and held again, sets
       its flag alone); ``workload`` (cleared after its first design cycles, 0 in every tile at the stop)
   * - R38
     - The router's incremental pass on a routed tile also moves neighbouring nets and clock trunks, and
       neither a fixed wire type nor ``dont_touch`` holds them, so a metal-only change would reroute nets
       that it does not touch.
     - high
     - The stage routes in a session read from the patched DEF, with every unchanged net made special and its
       wires turned into special wires, and splices the new routes into the patched DEF.
     - sign-off ``frozen`` (only the changed nets differ: 23 in the tile, 2 in the cluster, no clock net);
       ``make metal-xor``
   * - R39
     - A base built from the moved RTL would carry the 1.2 logic in its base layers, and the release would no
       longer be a metal-only change on 1.1.
     - high
     - ``rtl/`` and the layout flow stay those of release 1.1, and the 1.2 RTL and bench are a patch that
       ``make eco-src`` applies to a copy. The rebuilt 1.1 DEF and time-stamp-free GDS of each level are held
       to the digests recorded from a build of 43034eb.
     - ``make base-check`` (fails on a copy with one moved cell, ``base-check-fault``); sign-off ``frozen``
   * - R40
     - A used spare flip-flop has only ``QN``, which also feeds the next scan input, so the spare check's
       chain rule (one load, the next scan input) fails the change, or the change cuts the chain.
     - medium
     - The new loads join ``QN`` beside the chain, and the check passes a used flop when one of its loads is
       still the next scan input or a scan output.
     - ``make spare-check`` (passes on the changed tile); ``spare-check-fault`` (a used flop cut out of its
       chain fails); ``make scan-shift``
   * - R41
     - The cluster's ``frozen`` check reads the cluster DEF, where each tile is a macro, so the top's own list of
       changed layers leaves out the tile's new wires, and a mask list built from it alone misses them.
     - medium
     - The cluster's mask list is the union of both levels' lists, and the 1.1 and 1.2 cluster GDS files are
       compared layer by layer with the tiles inside.
     - ``make metal-xor`` (fails on a cluster GDS with one cell moved, ``metal-xor-fault``)
   * - R42
     - At 1 GHz the west partner is a cluster of the same grade, and only the spine keeps its 850 MHz time of
       388.8 ps. Each cluster then keeps (970 - 388.8) / 2 = 290.6 ps, so the port's outside delay is 679.4 ps.
       A cluster that kept its 850 MHz 376.2 ps would leave the spine 303.8 ps.
     - high
     - The 1 GHz limits set 680 ps in and out, the grade's constraints use it, and the integration notes give
       the chip the split.
     - sign-off ``timing`` and ``sdc`` (``cluster_1ghz``); ``make cluster-flat-timing``
   * - R43
     - A file of release 1.2's build changed for the 1 GHz grade would change release 1.2, and its ``make
       release`` would no longer rebuild the signed-off base and layouts.
     - high
     - Everything of the grade is in files of its own (``flow/1ghz``, ``constraints/1ghz``, the ``_1ghz``
       configurations and design files), read by ``make GRADE=1ghz`` after the release settings. The 142 files
       that release 1.2's build reads are held to their digests at aae3ec1, and the 1.2 layouts are rebuilt
       beside the grade's and held to the digests of their final DEF and GDS.
     - ``make inputs-check`` in CI (fails on a copy with one file edited, one removed and one added,
       ``inputs-check-fault``); ``make rev12-layouts`` (``final-check``, fails on a DEF with one moved cell,
       ``final-check-fault``)
   * - R44
     - The outline is fixed, so a netlist that grows with the faster clock cannot be placed at the 48% start,
       and the speed has to come from cells that keep their footprints.
     - medium
     - Synthesis runs at the 1 GHz period with release 1.2's settings and stays within 1.2's area. The speed
       comes from Vt swaps and sizing after placement, since the SLVT and LVT cells share the RVT footprints.
       The plan gives the area budget and its ceiling after layout, and the RTL lever or a listed miss if the
       netlist does not fit.
     - ``make check-tile`` (utilization 47 to 52% at placement); ``make spare-check`` (utilization after layout)
   * - R45
     - The bench lands the ring's frame and the workload's stop in ``clk_core`` cycles from the ratio of the
       ring and core periods, and at 1.0 ns with a 10 ns ring that ratio is 10 rather than 8.5.
     - medium
     - The locked bench was run at 1.0 ns, the workload with a 10 ns ring included, before it was locked, and the
       grade's design files give the 1.0 ns period.
     - sign-off ``bench`` and ``gatesim`` (``tile_1ghz``, ``cluster_1ghz``)
   * - R46
     - A failure of the function at 1 GHz listed as pending would ship a grade whose function differs from
       release 1.2's.
     - high
     - Only a timing or physical target may be pending, after three recorded attempts. ``signoff/pending`` is
       empty and the runs apply the release bars.
     - sign-off ``--release`` (``tile_1ghz``, ``cluster_1ghz``)
   * - R47
     - The pin placer follows the netlist, so the grade's first cluster floorplan moved 174 of the 184 pins
       of release 1.2's abstract, and the grade would not drop in.
     - high
     - The grade's floorplan places every signal pin from a table written from the 1.2 final DEF (``make
       cluster-pins``), and fails on a port the table lacks or a count that differs.
     - sign-off ``frozen`` (``cluster_1ghz``: pins, pin order, outline and ports against the 1.2 DEF); ``make
       grade-abstract`` (fails on an abstract with one pin shape moved, ``grade-abstract-fault``)
   * - R48
     - Hold repair after the tree leaves three or four RVT cells on each west input, about 170 ps at SS where
       hold needs about 40 ps at FF. With the 680 ps budget two inputs missed setup flat by up to 19.3 ps.
     - high
     - The ``7_trim`` stage replaces them with the fewest SLVT cells that hold needs at FF, and does the same on
       the tile's scan input. The shift stage's hold repair resized and rebuffered the new cells though they met
       hold, so their cells and nets are held against it.
     - ``make cluster-flat-timing``, ``make grade-paths``
   * - R49
     - The flat cluster counts port budgets from the mean arrival over every register, the tiles' included,
       which is about 45 ps later at SS than the mean over the top's own registers. A port path that meets
       timing at the cluster on the tile's model can therefore miss flat.
     - medium
     - The cluster's repairs keep 50 ps of setup margin in the grade.
     - ``make cluster-flat-timing``
   * - R50
     - ``WAITED``'s set over a clear in the same cycle was tested only with a held tile, which reads 1 whether
       the set or the clear wins.
     - medium
     - A unit bench of the 1.2 register block drives the set and a write of 1 to bit 2 in one cycle, from 0 and
       from 1, beside bits 0 and 1.
     - ``make waited`` (fails on a copy of the register block in which the clear wins, ``waited-fault``)
   * - R51
     - Three mutant survivors (tile 108, cluster 93 and 106) were called equivalent from a reading of the RTL
       alone, so a real gap in the bench could hide behind them.
     - medium
     - Each is proved equivalent to the original from reset under the condition that the design holds (tile
       108 with ``node_id`` tied, the cluster's two in functional mode), with a fault task that must find the
       difference when the condition is dropped or the design is damaged.
     - ``make survivors`` (each fault task finds a difference)

Low-power build review
----------------------

One reading of the plan of the low-power build found V1 to V4. The other rows came up while the build was
made, each from a run named in ``runs/tile-17.rst`` or ``runs/cluster-21.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Release 1.2's settings put ``ICG*`` on the dont-use list of synthesis and every layout stage, and its
       synthesis script keeps every register as written, so with them nothing can be gated.
     - high
     - The build has its own synthesis script and settings, which name the gate cell (``ICGx1_ASAP7_75t_R``)
       and the sizes the layout may take (``ICGx1`` to ``ICGx5`` in RVT), and keep out of gating only the
       dividers, the synchronizers, the reset and ring input registers and the ring nodes. Registers still pair
       by name with the RTL. The script stops on a netlist without an inserted gate.
     - sign-off ``equiv`` and ``rtl`` (``tile_lp``, ``cluster_lp``); the synthesis script's own stop, seen on a
       build whose minimum gate width exceeds every enable (``make synth-gate-fault``, signoff-07)
   * - V2
     - A gate placed beside its registers and balanced as a sink adds its own delay (about 50 ps at SS into
       eight flip-flops) on top of 1.2's 68.8 ps of skew, and costs hold on paths from ungated registers.
     - high
     - The tree builder sees every gated net: the nets behind gates with more than eight registers get trees of
       their own, built before the rest, so that the trees above hang each gate early by the time behind it.
       Gates are held at their first size while the trees are built and sized for their loads after.
     - ``make gate-balance`` (tile alone and flat cluster, ``func`` and ``shift``, SS and FF; fails on a gate
       delayed by four buffers and on a gate with no register, ``gate-balance-fault``); ``make
       cluster-clock-checks``; the tile's ``8_clocks`` reports
   * - V3
     - The four-state simulation runs on the RTL, which holds no inserted gate.
     - medium
     - The same reset bench also runs on the synthesized and on the routed netlists with the kit's cell models,
       and watches every gate's enable and output after reset. A scan output that ends a chain on a register
       without reset is reported and not judged there, since the RTL ties it off.
     - ``make reset-x-gates`` (fails on a copy whose gate enable comes from a flop without reset, in the tile
       and in the top, ``reset-x-gates-fault``)
   * - V4
     - The tile's goal is 14.18 mW, 90% of 15.758 mW. With every tile at its goal, the top's own logic has to
       fall from 9.08 to 7.16 mW. Leakage is a few percent of the logic, so the saving is dynamic and threshold
       swaps come last.
     - medium
     - The baseline confirms it: the tile leaks 0.261 mW, 0.258 mW of it in the SRAM models, and its logic
       0.003 mW. The plan takes threshold swaps third and the SRAM clocks last, as the largest and only RTL
       lever.
     - lp-base (``runs/lp-base.rst``); sign-off ``power`` (``tile_lp``, ``cluster_lp``)
   * - R52
     - A gate on every enable (tile-17) left the processors' 120 gates open 99.8% of the time, since their
       instruction registers load on ``ir_load`` whether the sequencer runs or not. The tile then took 0.074 mW
       more than release 1.2.
     - medium
     - Synthesis chooses the gates from the workload's activity with a weight on power, and drops those that do
       not pay.
     - ``scripts/enable_table.py`` on the sign-off's activity (``make lp-power-table``)
   * - R53
     - Under a weight on power a gate may hold more registers than its minimum size, up to 33 in the tile, and
       with no tree behind it the tile's skew rose to 107.1 ps (tile-18). Built with the other trees, the trees
       behind the gates left their registers 62.0 ps late (tile-19).
     - high
     - The fix of V2.
     - ``make gate-balance``
   * - R54
     - The spare flops join the clock net that most of their domain's flops sit on. With the ring node gated, one
       gate held 33 of the ring's 74 flops, so the ring's spares were clocked behind it, and ``equiv`` could not
       decide their next state.
     - medium
     - The ring nodes and the ring master stay ungated. They run on the 10 ns ring clock, where a gate saves next
       to nothing.
     - sign-off ``equiv`` (``tile_lp``); ``make spare-check``
   * - R55
     - The gates ahead of the SRAMs left the SRAM clock pins a slew of 111.1 ps, over the 60 ps limit.
     - medium
     - They are sized for their loads with the inserted gates.
     - the tile's ``8_clocks_slew`` report; sign-off ``clocks``
   * - R56
     - The flat timing loader of release 1.2 stops on any clock gate in a tile other than its divider's, so the
       flat checks could not run on the low-power cluster.
     - medium
     - The build's own loader (``flow/lp/flat/flat_load.tcl``) finds each tile's divider gate by name. The flat
       scripts are links to release 1.2's, which read the loader from their own folder.
     - ``make cluster-flat-timing``, ``make cluster-clock-checks``
   * - R57
     - The SRAM models draw their energy on every clock edge, read or not, and hold their output while the clock
       is stopped. A gated SRAM is equal to release 1.2's only while these hold, and the lockstep check rests on
       the same models.
     - medium
     - The patch clocks an instruction SRAM on every edge at which its output could differ from a new read, and
       a bank SRAM on every access. The integration notes say what the build assumes of the macros.
     - ``make lp-rtl-lockstep`` (fails on a patch without the clock after a write, or without the first clock
       after reset, and on a bank gate that opens for reads only, ``lp-rtl-lockstep-fault``); sign-off ``bench``
       and ``rtl``

Six-processor derivative review
-------------------------------

Two readings of the plan of the six-processor derivative found W1 to W4. The other rows came up while the
derivative was built, each from a run named in ``runs/tile-25.rst`` or ``runs/cluster-25.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - Local slot ``(6s + p) mod 128`` has three writers, because ``6s`` is even: processors p, p + 2 and p + 4
       at different steps. Each window flop needs a three-way select and each result drives 64 flops, inside
       the one-cycle loop that the trial synthesis missed by 90 ps.
     - high
     - The write enables come from the registered step (``write_group_q``), no window flop is duplicated, and
       the loop is judged at placement, read and write side. The write side is not among the worst paths
       (tile-31: the loop into the local slots keeps 114.8 ps, the read and evaluation into the queues 107.9
       and 102.4 ps), so the slot rule stays ``(6s + p) mod 128``. The RTL holds the stride in one parameter
       (``SLOT_STRIDE``), as does the model.
     - ``make loop-paths`` (tile-25 and tile-31 in ``runs/tile-25.rst``); sign-off ``slack`` (``tile_p6``)
   * - W2
     - Release 1.2's request queue holds 4 requests and its send queue 8 nets. A step of six memory requests
       never fits 4 free entries, so the queue term of the stall holds the tile for ever.
     - high
     - The depths scale with ``PROCESSORS``: 16 nets and 8 requests at six, stated in *Yampah-LEC interface*.
     - bench: back-pressure case (two steps of six sends, then steps of six memory requests in a row, east
       credits and the memory arbiter held), and a design cycle in which every processor requests at every
       step (runs ``backpressure`` and ``memory``)
   * - W3
     - A loader that chooses its image by ``REVISION`` alone loads a four-processor image into the derivative,
       which writes its results at other slots and leaves the third SRAM unwritten.
     - medium
     - ``ID`` reads 0x1EC6, ``TILE_INFO.PROCESSORS`` 6, and the specification has a loader choose its image by
       ``ID`` and ``REVISION`` together.
     - bench: ``INFO`` and every ``TILE_INFO`` read and checked (run ``regmap``)
   * - W4
     - Three SRAMs of 16.72 x 84 um with pins on one vertical edge leave 22 um of a 2:1 tile at 48%, where
       release 1.2 gives two facing SRAMs a 28 um strip.
     - high
     - One SRAM stands back to back with one of a facing pair, the logic lies below the SRAMs, and signals cross
       the SRAM bodies on M5 and M6. The arrangement was tried to global route before the outline was fixed,
       and the outline stays 2:1 at 48.1%.
     - floorplan trials tile-25 to tile-31 (``runs/tile-25.rst``); ``make check-tile`` with ``GRADE=p6``
   * - R58
     - The spare plan puts the ring clock's spare flops in the groups nearest the ring's flops. With the ring
       node free, its flops split between the tops of the two channels, and the nearest grid points fell on
       the SRAM between them, so no group held a ring spare flop.
     - medium
     - The ring node stands in a region at the south edge beside the ring pins.
     - ``make spare-check`` (tile-26 failed it, tile-27 passed)
   * - R59
     - With the ring node at the south edge, placement moved the sequencer to the top of the east channel, and
       the first SRAM's words reached its stall term 176 ps late at placement.
     - medium
     - The sequencer stands in a region below where the second and third SRAMs meet. Centred on the tile, the
       region took the west channel's mouth from the processors, and M6 overflowed by one track at six gcells
       beside the SRAMs' pin edges (tile-28).
     - placed slack and global route of tile-31 (+98.8 ps, overflow 0)
   * - R60
     - Release 1.2's own checks (scan shift, four-state reset, divider phase, Vt table, flat timing, area) name
       ``lec_tile`` and ``lec_cluster``, and their scripts are held to release 1.2's digests.
     - medium
     - The derivative's build makes copies with the names changed and nothing else (``make p6-renamed``), and
       its flat timing and area runs read copies of the loaders in ``flow/p6/flat/``.
     - each check on the derivative (``P6_OWN_CHECKS``)

Deep-memory derivative review
-----------------------------

A reading of the plan of the deep-memory derivative found X1 to X4. The other rows came up while the derivative
was built, each from a run named in ``runs/cluster-28.rst`` or ``runs/cluster-32.rst``. The bench cases named
below are in ``flow/dm/tb.patch``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - X1
     - After power-up a program of release 1.2 writes bit 0x0103 of bank 0 and reads it back. The word's 39
       stored bits are arbitrary, 88 of the 128 syndromes of a random word are uncorrectable, and a write leaves a
       double-error word unchanged, so about half of all words drop their first write. In a four-state simulation
       the syndrome is unknown and the write enables go unknown. Scan shift writes the banks too.
     - high
     - A sweep writes the zero code word to every word of every bank whenever a core reset ends, with the request
       buffers not ready until it is done. A core reset therefore clears the emulated memories, which
       *Yampah-LEC interface* states.
     - bench: words never written, written and read back at every bank during the sweep after a core reset, the
       first request waiting for it (run ``memory``); ``make GRADE=dm reset-x`` with every SRAM starting unknown
       (``dm-sram-models``) and each tile's request ready and response valid probed
   * - X2
     - With the counts in the ring master's node on ``clk_ring``, each error crosses a handshake of about 25 ns,
       so a stuck bit read once per net cycle is counted about once in ten reads. A command written during core
       reset alone is taken by a node that is not in reset, and a core reset in mid-sweep leaves half the memory
       unwritten while the status reports idle.
     - high
     - The command, status, counts, error addresses and injection control stand in the emulated-memory unit on
       ``clk_net``, reset by core reset. Node 8 reaches them through the ring master's handshake, which answers
       busy in core reset. The done bit is set only by the sweep's last address and cleared by core reset and a
       new command.
     - bench: 64 single-error reads in a row and their exact count, ``MEM_COMMAND`` written in core reset
       answered busy (run ``memory``); core, link and ring resets alone in a sweep and in a write burst, with the
       sweep's length and ``MEM_STATUS`` checked in every run
   * - X3
     - A double error in bank 1 and a word of bank 3 with one stuck bit read once per design cycle: the
       last-error registers move to bank 3, and software cannot find the word that no write can repair.
     - medium
     - ``MEM_DOUBLE_AT`` holds the first double error since ``ERRORS.MEM_DOUBLE`` was cleared, apart from
       ``MEM_SINGLE_AT``.
     - bench: a double error left unchanged by a write, then single errors elsewhere, both addresses checked
       (run ``memory``)
   * - X4
     - No tile port carries the tile's run state, so a sweep commanded while tile 3 runs can meet its last granted
       write on the same bank in the same cycle, and one of the writes is lost under a done status.
     - medium
     - A commanded sweep lowers ready and starts only when the read-modify-write pipeline is empty and no buffered
       request can be granted; later requests wait. The specification gives the outcome for a tile that runs.
     - bench: a commanded sweep while tile 3 runs memory requests, placed among its requests, every word clean
       afterwards (run ``memory``)
   * - R61
     - Release 1.2's gearbox regions reach 48 um into the band, over the outer banks. The east gearbox's logic,
       which has no module name in the flat netlist, stood at bank 3's pin edge, and 214 cells that load only the
       east port's word register sent their nets across bank 3 on M6 (two edges over capacity, cluster-28).
     - medium
     - Each gearbox region ends at the nearest SRAM's halo and takes the logic whose every load or every driver is
       one of that gearbox's registers (cluster-29: overflow 0, M6 over bank 3 from 84% to 52%).
     - global route of cluster-29 and cluster-32 (``runs/cluster-28.rst``, ``runs/cluster-32.rst``)
   * - R62
     - Placed at exact coordinates, the new SRAMs' pins stood off the M4 tracks, and the router reached none of
       their 368 pins.
     - high
     - The SRAMs are placed on M4 tracks, and each pin edge is checked against the M5 straps after placement.
     - detailed route of the trial clusters (``runs/cluster-28.rst``)
   * - R63
     - Release 1.2's constraints give the typical-only SRAM views a 10% derate by the name ``fakeram_256x64``,
       which the derivative no longer has, so the new SRAMs were timed at 5%.
     - medium
     - The derivative's cluster constraints (``constraints/dm``) name ``fakeram7_2048x39``.
     - sign-off ``sdc`` and ``slack`` (``cluster_dm``)
