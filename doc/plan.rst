Yampah-LEC plan
===============

Yampah-LEC is one logic-evaluation cluster of a processor-based emulation ASIC.
The emulated design is cut into small logic functions, and each of the
cluster's eight tiles steps through a stored program that evaluates four of
them per ``clk_core`` cycle. A pass through the 256 steps of the program is a
design cycle, which takes 256 ``clk_core`` cycles plus any token waits. Nets
that are evaluated in one tile and used in another (cut nets) travel as flits
through a crossbar at the cluster top. The top also connects the cluster to its
west neighbor and to the east link, holds the emulated design's memories, and
gives the board controller access to every register over a serial ring.

The cluster is built in ASAP7 at 850 MHz and hardened bottom-up, in the way
that the replicated processing-element groups of iVisual were placed and
routed ("iVisual: An Intelligent Visual Sensor SoC With 2790 fps CMOS Image
Sensor and 205 GOPS/W Vision Processor", section IV, Physical Design). The
tile takes its outline and pin positions from the cluster floorplan, and you
place and route it once as a partition. The cluster is then assembled from
eight copies of the tile's abstract around its own logic.

The ports, flit formats, registers and the behavior of each reset are
specified in *Yampah-LEC interface*. This plan gives the implementation behind
them.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sign-off name
     - Placed
     - Layers, supplies included
   * - Tile
     - ``lec_tile``
     - ``tile``
     - 8 times, as a hardened block
     - M1 to M6
   * - Cluster
     - ``lec_cluster``
     - ``cluster``
     - once
     - M1 to M7

The number of processors in a tile is the parameter ``PROCESSORS`` of
``lec_tile``. It may be 2, 4 or 6, and the cluster uses 4. A tile has
``PROCESSORS/2`` instruction SRAMs and ``4*PROCESSORS`` window read ports.
Every figure below is for four processors.

The rule was to keep, after the first synthesis, the value that brings the
tile nearest 22,000 cells. Four and six processors were synthesized at SS
with the 1176 ps clock and the same script:

.. list-table:: Trial synthesis of the tile
   :header-rows: 1

   * - ``PROCESSORS``
     - Cells
     - Area with SRAMs (um2)
     - SRAMs per tile
     - Setup slack, estimated (ps)
   * - 4
     - 13,558
     - 4,542
     - 2
     - -25
   * - 6
     - 17,244
     - 6,400
     - 3
     - -90

The slack is the synthesis estimate of the layout, with the SRAMs on their
typical-only view. Six processors come nearer 22,000 cells, but the cluster
would then hold 28 SRAM macros against the 20 that the requirements fix, and
the tile misses timing at synthesis by 90 ps. ``PROCESSORS`` therefore stays
4 (R16 in *Design review*), and the floorplan follows the measured tile.

.. list-table:: Tile units
   :header-rows: 1

   * - Instance
     - Content
   * - ``u_sequencer``
     - step counter, SRAM address, stall, run and stop, design-cycle counter
   * - ``u_instr_mem``
     - ``PROCESSORS/2`` SRAMs of type ``fakeram_256x128`` behind the SRAM
       wrapper, loaded over the ring while the tile is stopped
   * - ``u_window``
     - net-value store and its ``4*PROCESSORS`` read ports
   * - ``u_processor_0`` to ``u_processor_3``
     - lookup-table evaluation
   * - ``u_net_port``
     - send queue on ``clk_core``, flit packer and unpacker at the net rate,
       receive-slot tokens, boundary registers
   * - ``u_mem_port``
     - memory request register and queue, requests and responses as flits
   * - ``u_ring_node``
     - serial ring node on ``clk_ring`` and its handshake into the tile
       registers
   * - ``u_clock_div``
     - divide by 2, a counter and a clock gate, with its clear register

.. list-table:: Cluster units
   :header-rows: 1

   * - Instance
     - Content
   * - ``u_tile_0`` to ``u_tile_7``
     - hardened ``lec_tile``
   * - ``u_xbar``
     - 10 ports of 32-bit valid and ready (tiles 0 to 7, west 8, east 9), an
       input buffer per port and a round-robin arbiter per output, on
       ``clk_net``
   * - ``u_emem``
     - four SRAMs of type ``fakeram_256x64`` behind SRAM wrappers and one
       eight-way round-robin arbiter over the tiles' memory ports, on
       ``clk_net``
   * - ``u_west_gearbox``
     - 16-bit halves on ``clk_core`` to 32-bit flits on ``clk_net``, with
       credits each way
   * - ``u_east_gearbox``
     - 64-bit words on ``clk_link`` to 32-bit flits on ``clk_net``, with
       credits each way
   * - ``u_ring_master``
     - the south serial port, the ring through the eight tiles in order, and
       the cluster registers
   * - ``u_cycle_barrier``
     - compares the tiles' ``cycle_parity`` and drives each tile's
       ``cycle_go``
   * - ``u_clock_reset``
     - crossbar and link dividers (a counter and a clock gate each), reset
       synchronizers and the divider clear

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Made by
     - Registers
   * - ``clk_core``
     - 1176.5
     - 35.3
     - cluster port, from the chip PLL
     - sequencer, window, processors, every tile port register
   * - ``clk_net``
     - 2353
     - 70.6
     - clock gate passing every second ``clk_core`` pulse, one in each tile
       and one at the crossbar
     - read pointer of each tile's packer, crossbar, emulated memories,
       net side of both gearboxes
   * - ``clk_link``
     - 4706
     - 141.2
     - clock gate passing every fourth ``clk_core`` pulse, at the cluster top
     - east gearbox, link side
   * - ``clk_link_out``
     - 4706
     - 141.2
     - the ``clk_link`` gate's output, forwarded on the port of that name
     - the link PCS, outside the cluster
   * - ``clk_ring``
     - 10000
     - 300
     - cluster port, from the board controller
     - ring master and the ring node of each tile

Setup uncertainty is 3% of each clock's period, and hold uncertainty is 8 ps
for every clock. Each pulse of a divided clock is the high phase of one
``clk_core`` cycle, so ``clk_net`` has a duty of 25%, and ``clk_link`` and
``clk_link_out`` have 12.5%.

``clk_core``, ``clk_net`` and ``clk_link`` are one synchronous family, and
every path among them is timed in both directions with the default relation of
the nearest edge pair. A crossing between ``clk_core`` and ``clk_net`` therefore
gets one ``clk_core`` period, and a crossing between ``clk_net`` and
``clk_link`` gets one ``clk_net`` period. No multicycle path is planned. If a
report shows a path that cannot meet the default, a multicycle path may be
added only where an RTL enable guarantees it, with its reason written beside
it and a testbench assertion on that enable. ``clk_ring`` is asynchronous to
the other three and crosses only through handshakes with two-flop
synchronizers.

Dividers
~~~~~~~~

The ten dividers (one in each tile, one at the crossbar and the link divider)
must pass their pulses on the same ``clk_core`` edges. Each is a counter on
``clk_core`` that drives the enable of a clock gate (``ICGx2``), and the gate's
output is the divided clock. The gate passes one pulse of ``clk_core`` in two,
or in four, so the generated clocks are defined on the gate outputs with edges
1, 2 and 5 of ``clk_core`` for ``clk_net`` and 1, 2 and 9 for ``clk_link``.

Each counter has a synchronous clear, ``div_clear``. The cluster top drives it
from one register as a pulse of four ``clk_core`` cycles when the synchronized
``rst_core_n`` rises, and holds it while ``test_mode`` is 1. The pulse starts
on the rising input, not the falling one, because at power-up the pin is
usually low from the start and the pulse generator's registers power up at
random. While the input is low its counter and the core reset are held, so the
pulse always follows the rise (R22). On its way to every
counter, in a tile or at the top, the clear passes exactly one more
``clk_core`` register, the divider's own, so all ten leave the clear in the
same cycle. The divide-by-2 and divide-by-4 counters then reach zero together,
and every ``clk_link`` edge falls on a ``clk_net`` edge. Logic that needs the
net phase inside ``clk_core`` takes it from a register cleared by
``div_clear`` one cycle ahead of the divider's clear register, so the phase is
exactly in step with ``clk_net``.

A divider is a clock gate and not a flop because of zero-delay simulation. At
RTL and at gate level a flop's output rises one delta after ``clk_core``, so
``clk_net`` registers would read ``clk_core`` registers already updated on the
same edge. Simulation would then show one net cycle less latency and more skid
margin than the silicon has. The gate's output rises in the same delta as
``clk_core`` (R15).

The counters and gates hang on their level's clock root, ahead of the first
tree buffer. The tree builder balances each tree alone, so delay cells are
added to hold the earlier trees back. In the tile they stand between the gate
and its tree until the mean arrival of ``clk_net`` is within 8 ps of that of
``clk_core`` at SS (five ``BUFx2`` in tile-11). At the cluster every tree of
the core family, the core tree included, is held back to the latest of them.

Modes
~~~~~

The functional mode is ``func``, with every clock running as in the table. In
the scan shift mode ``shift``, ``test_mode`` is 1 and holds every clock gate
open through its test enable, and ``clk_core`` and ``clk_ring`` run at 5 ns.
The ``clk_net`` and ``clk_link`` registers then receive every ``clk_core``
pulse through the same gates and trees as in ``func``. No bypass mux is
needed, and the divided trees keep their insertion in both modes. ``clk_net``
and ``clk_link`` are not defined in ``shift``, and ``clk_link_out`` follows
the open link gate. ``test_mode`` and ``scan_en`` change only while the clocks
are stopped, so they are constant in each mode and the constraints set them by
case analysis.

Note that the timer passes no edge through a gate whose test enable is held at
1 by case analysis. In the tile's own timing of ``shift`` the four ``clk_net``
registers are therefore untimed, and the tile's clock reports for ``shift``
are taken with ``test_mode`` left free (tile-11). The flat checks of the
cluster clock every register in both modes.

Resets
~~~~~~

ASAP7 scan flops have no asynchronous reset, so every functional register has
a synchronous reset. The reset pins ``rst_core_n``, ``rst_link_n`` and
``rst_ring_n`` are asserted asynchronously, and each is synchronized once at
the cluster top in its own domain. ``rst_core_n`` serves both ``clk_core`` and
``clk_net``. The synchronized resets reach the tiles as registered, timed
signals.

The core reset lasts at least 8 ``clk_core`` cycles longer than the
``div_clear`` pulse. Every register on a divided clock is therefore reset while
its clock runs. Without this, a register on ``clk_net`` would see the reset
release before its first clock edge and keep its old state.

No port accepts a transfer while the logic behind it is in reset. Its ready is
low, and a ring access to logic in reset is answered busy. A reset of a credit
port's domain is a link reset, after which the port grants its full buffer
depth and holds no credit. The partner must reset its side of the link in the
same window. Each cluster synchronizes its own reset pins, so the two ends
leave reset a few cycles apart, and credits granted before the partner's reset
ends would be lost. A port therefore grants its initial credits 32 ``clk_core``
cycles (west) or 8 ``clk_link`` cycles (east) after its own reset ends, and the
integration notes bound the difference between the two ends to half of that
(R21). Cut nets lost in a link reset set a sticky error bit that the ring
reads.

At power-up the ring reset must act before the core reset ends. A tile's ring
logic starts in an unknown state and could otherwise pass a register access
into the tile (R18). *Yampah-LEC interface* gives the rule in its Resets
section.

Tile pipeline and stall
-----------------------

The tile pipeline runs on ``clk_core`` and executes one step per cycle while no
token is awaited.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Fetch
     - The sequencer presents the next step's address to the instruction
       SRAMs. The wrap from step 255 to step 0 costs no cycle.
   * - Issue
     - The SRAM word is registered in the instruction register. The operand
       addresses are partly decoded on the way in. The stall is decided here
       and registered, so a token that arrives in the same cycle never reaches
       a write enable.
   * - Evaluate
     - Each processor reads four operands from the window through its own
       four read ports, selects one of the 16 truth-table bits, and writes the
       result back into the window and, if the send field asks for it, into
       the send queue.

The stall is set when an awaited token is missing, or when the step's sends or
memory requests do not fit the free entries of the send queue or the memory
request queue. Both terms come from registered state, and the queue term is
computed one stage early from registered occupancy less the entries that the
step in Evaluate pushes at the end of the same cycle (R24). Step 0 also waits
for ``cycle_go`` and for the previous cycle marker to leave the memory port, and
a late step that sends a net waits for ``cycle_go``. During a stall the
sequencer presents the last sampled SRAM address again with ``ce_in`` high,
because the SRAM model reads X when ``ce_in`` is low. The instruction register
holds, the stall is recomputed each cycle from the held instruction, and the
stall gates the window write, the send queue and the memory requests.

The window holds 640 flops: 128 local results, two copies of the 128 receive
slots, and a token for each receive copy. The copies are chosen by
design-cycle parity, which every flit carries. The port writes the copy of the
flit's parity, and the processors read the copy of the parity of their step.
Every write address comes from registered state, so a write costs one mux level
at the flop. A result written at the end of step n is read by step n+1 without
a bypass. Window read, evaluation and write-back are therefore one
``clk_core`` cycle through a 256-to-1 mux. This loop is the tile's critical
path, and the tile is floorplanned around it.

Tiles may drift apart by token waits, but by less than one design cycle.
``u_cycle_barrier`` returns ``cycle_go`` only to tiles that are not ahead, so a
tile starts design cycle d+2 only when every tile has started d+1. A tile's
``cycle_parity`` takes the new parity when the tile executes step 0, not at
step 255. The check of step 0 then always sees the barrier as the previous
design cycle left it, and a tile that waits long at step 0 cannot see
``cycle_go`` high for the wrong reason (R17). Tiles in step never wait at the
barrier, because it settles a few cycles after they pass step 0.

The barrier also covers the neighboring clusters (R19). It keeps a local
parity over the enabled tiles alone, and the west and east gearboxes send it to
the neighbors as a cycle marker, a flit with destination 14 that never enters
a crossbar. A received marker gives the neighbor's local parity, and with bit 8
or 9 of ``BARRIER_MASK`` set the neighbor takes part in the cluster parity like
a tile. The local parity excludes the neighbors, or two clusters would wait for
each other. A marker is sent only in a free slot of the link, so it is never
held back by one, but a net that reaches the port just after it waits one
flit time, like a net queued behind another. A link that stays busy for a
whole design cycle only delays the neighbor's barrier until its traffic
stops.

A cut net needs up to 14 cycles, so one sent by steps 242 to 255 (the late
steps) is used in the next design cycle. Such a net, and the response to a
memory read from a late step, carry the next cycle's parity, and a late step
that sends waits until ``cycle_go`` shows that every tile has started the
sender's design cycle, so that the copy it fills is no longer read (R23).

Every tile port is launched or captured by a ``clk_core`` or ``clk_ring``
register at the tile boundary. The flit-rate ports use ``clk_core`` registers
enabled on the net phase. This keeps the tile's timing view correct, because
the timing model writer relates arcs only to clock ports, and a port captured
by the internal ``clk_net`` would lose its check at the cluster.

Cluster top
-----------

The crossbar moves single-flit packets, routed by the flit's destination
field, from ten input buffers to ten outputs. Each output has a round-robin
arbiter, and an empty input buffer is bypassed. The crossbar's input and output
registers for each tile port stand next to that tile's pins, up to about
210 um from the switch itself.

Every valid and ready receiver that faces a registered boundary (crossbar
inputs, memory request buffers, tile receive ports) takes every valid flit
that arrives up to two net cycles after it lowers ready. Ready is thus an
almost-full signal with a skid of two entries. The tile's receive ports never
hold the network back for long, because a received flit only writes a receive
slot.

The emulated memories take one request per net cycle through the eight-way
arbiter. They serve design cycles in order (R20). Each tile queues a cycle
marker into its memory requests at step 0, behind every request of the
previous cycle. The arbiter takes a marker at once and then holds that tile's
requests until every enabled tile has passed its marker of the same cycle, so
a tile one design cycle ahead cannot write a word that a slower tile has still
to read. The west gearbox pairs 16-bit halves on ``clk_core`` into flits, and
the east gearbox packs two flits into each 64-bit word on ``clk_link``.
``u_ring_master`` is node 8 of the ring and holds the cluster registers.

Cut-net latency budget
----------------------

The compiler schedules every cut net on 14 ``clk_core`` cycles from its
evaluation in one tile to its use in another, without contention. The path is
budgeted at 12 cycles, which leaves 2 spare.

.. list-table::
   :header-rows: 1

   * - Segment
     - ``clk_core`` cycles
   * - result through the send queue to the transmit boundary register, at
       the next net edge
     - 2
   * - tile boundary to the crossbar input buffer
     - 2
   * - input buffer, arbitration and switch to the output register (buffer
       bypassed when empty)
     - 2
   * - crossbar output to the destination tile's receive boundary register
     - 2
   * - unpack, receive slot and token written
     - 2
   * - token seen by issue, operand read in evaluate
     - 2
   * - total
     - 12

The 14 cycles hold for one flit per tile per step pair. Each further flit
queued behind it adds 2 cycles, because the port sends one flit per net cycle.
Four destinations in one step therefore cannot all meet 14 cycles, and the
compiler rule in *Yampah-LEC interface* accounts for the extra flits. The queue
term of the stall keeps the send queue from overflowing when the compiler
leaves no room.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. On
``clk_core`` the 3% setup uncertainty is 35 ps of the 1176 ps period, so a
register-to-register path has 1141 ps.

Port budgets count from the mean clock arrival at the port registers. The
external delay and the uncertainty come off the period, and the rest is left
inside the cluster. The west port on ``clk_core`` keeps 1176 - 765 - 35 =
376 ps, and the east port on ``clk_link`` keeps 4706 - 2100 - 141 = 2465 ps.
The ring on ``clk_ring`` keeps 10000 - 4000 - 300 = 5700 ps. In ``shift``
every port has 1.5 ns outside at 5 ns, which keeps 5000 - 1500 - 150 =
3350 ps.

The west port's 376 ps leaves room for little more than a flop and its wire.
Its pins therefore stand at the west end of the band, with their flops within
about 20 um.

.. list-table::
   :header-rows: 1

   * - Path
     - Available (ps)
     - Plan
   * - window loop (read, lookup, write-back)
     - 1141
     - about 975 estimated at RVT, with the window and read ports placed as
       one compact region and LVT and SLVT allowed
   * - instruction register to read-port select
     - 1141
     - about 1290 if the operand addresses were decoded after the register, so
       they are partly decoded before it, and the operand fields stand beside
       the read ports
   * - issue-stage stall to window write enables and sequencer
     - 1141
     - stall registered one stage early, then a buffer tree
   * - SRAM read to instruction register
     - 1141
     - 218 ps access plus a 10% derate on its typical-only view, so about
       240 ps, with room left for the partial decode
   * - tile boundary to crossbar and back
     - 1141
     - up to about 210 um of wire, crossbar registers next to the tile pins
   * - west pin to flop, flop to pin
     - 376
     - flop next to the pin
   * - east pins to east gearbox
     - 2465
     -
   * - ring pins to ring master
     - 5700
     -
   * - scan and data ports in ``shift``
     - 3350
     -

The operand-select figure comes from 97 ps of clock-to-output, about 65 ps of
wire over 40 to 80 um and 240 ps of 8-to-256 decode ahead of the read mux. The
SRAM read path has about 800 ps of slack, which is why the decode moves there.
At most 28% of the cells may be SLVT.

The SRAMs have a typical-only timing view, which the constraints derate by
10% each way in place of the 5% OCV. Every slack on a path into or out of an
SRAM is therefore an estimate. The cluster's own layout is timed against the
tile's abstract timing model, so its slack is an estimate too. The flat
timing (``make cluster-flat-timing``) takes the eight tiles from their
netlists and parasitics.

.. list-table:: Measured slack
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Source
   * - tile, sign-off, worst mode and corner
     - +171.5
     - +11.4
     - signoff-04, tile-13
   * - cluster, sign-off, on the tile's abstract timing model
     - +96.5
     - +11.1
     - signoff-04, cluster-13
   * - cluster on the tile's timing model, every clock pair
     - +95.2
     - +13.1
     - ``make cluster-model-timing``, signoff-04
   * - flat cluster, every clock pair, worst of both modes and corners
     - +44.7
     - +11.8
     - ``make cluster-flat-timing``, signoff-04

Clock insertion and skew
------------------------

Insertion delay from the cluster's ``clk_core`` pin to any register is at most
710 ps at SS. It is shared out as 300 ps in the cluster tree to a tile's clock
pin and 340 ps inside the tile, divider gate included, with 70 ps kept as
margin. The cluster tree covers about 357 um from the west clock entry to the
farthest tile clock pin, and LVT clock buffers are allowed on it.

Skew is at most 100 ps within each clock across the whole cluster, tile
registers included. The same limit holds between ``clk_core`` registers and
``clk_net`` or ``clk_link`` registers at each crossing, in both modes. The
gates are held open in ``shift``, so the divided trees have the same
insertion in both modes and no matched delay is needed (R13, R15).

.. list-table:: Measured clock figures, SS
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Source
   * - ``clk_core`` pin to the latest tile clock pin
     - 300 ps
     - 189.8 ps
     - flat checks, cluster-13
   * - ``clk_core`` insertion inside the tile, ``func``
     - 340 ps
     - 206.9 ps
     - tile-13
   * - ``clk_core`` pin to the latest register, ``func`` and ``shift``
     - 710 ps
     - 388.9 ps
     - flat checks, cluster-13
   * - skew within ``clk_core``, ``func`` and ``shift``
     - 100 ps
     - 55.3 and 68.8 ps
     - flat checks, cluster-13
   * - skew within ``clk_net``, ``clk_link`` and ``clk_ring``, ``func``
     - 100 ps
     - 67.4, 12.3 and 30.7 ps
     - flat checks, cluster-13
   * - worst skew at a crossing, ``func`` and ``shift``
     - 100 ps
     - 49.9 ps
     - flat checks, cluster-13
   * - SLVT share
     - 28%
     - 0.6% of 146,618 cells
     - flat checks, cluster-13

The flat checks (``make cluster-clock-checks``) time the layout of cluster-13
with the netlists and parasitics of tile-13.

Size
----

.. list-table:: Size, plan
   :header-rows: 1

   * - Item
     - Tile
     - Top, own logic
     - Cluster
   * - standard cells, requirements' estimate
     - 22,000
     - 15,000
     - 8 x 22,000 + 15,000 = 191,000
   * - standard cells after synthesis, planned with four processors
     - 13,700
     - 15,500
     - 8 x 13,700 + 15,500 = 125,100
   * - standard cells in the layout, planned with four processors
     - 15,200
     - 21,700
     - 8 x 15,200 + 21,700 = 143,300
   * - size ceiling of the specification's limits
     - 44,000
     - 30,000
     -
   * - scan flops
     - about 2,000
     - about 4,500
     - about 20,500
   * - standard-cell area (um2)
     - about 2,100
     - about 3,400
     - about 20,200
   * - SRAM macros
     - 2 of 256x128
     - 4 of 256x64
     - 20

The requirements' estimates assume a tile nearer six processors. With four (see *Levels and units*), the
planned sizes are those of the trial synthesis carried to the layout. The tile grows by about a tenth from
synthesis to layout (scan flops, clock tree and repair buffers), and the top's own logic by about two fifths,
because its long wires between the band and the tile pins take repair buffers. The specification's limits
bound each level's own cells after synthesis at twice the requirements' estimate, because synthesis settings
alone move the count by half. Both levels are synthesized at full size from the first run.

.. list-table:: Size, measured
   :header-rows: 1

   * - Item
     - Tile (tile-13)
     - Top, own logic (cluster-13)
     - Cluster (cluster-13)
   * - cells after synthesis, SRAMs included
     - 13,610
     - 15,524
     -
   * - cells in the layout, without fill, decap and tap cells
     - 15,498
     - 22,634
     - 146,618 (flat checks)
   * - of them spare cells
     - 288
     - 876
     - 3,180
   * - scan flops, spares included
     - 2,020
     - 4,652
     - 20,812
   * - standard-cell area in the layout (um2)
     - 2,128
     - 3,512
     - 20,539 (flat checks)
   * - SRAM macros
     - 2 of 256x128
     - 4 of 256x64
     - 20

The top's cells in the layout are the flat count less eight tiles. signoff-04 rebuilt both layouts from a
clean checkout with the same figures. The cluster has 146,618 cells against the
requirements' 191,000 because the tile has four processors (15,498 cells in its layout against 22,000).

Power and IR drop
-----------------

Each ``fakeram_256x128`` is taken at 4 mW and each ``fakeram_256x64`` at
2.5 mW. At the typical corner the plan estimates a tile at 30 mW (8 mW of it
in the SRAMs) and the cluster at 260 mW. That leaves about 20 mW for the top,
10 mW of it in its SRAMs. The workload run gives the activity from
which the power is measured later. Every power figure here rests on the
assumed SRAM power and is an estimate.

Static IR drop is limited to 3% per rail. The drop inside a tile adds to the
drop in the cluster grid that feeds it, so the limit is shared out between the
levels. The tile may drop 1.2%, measured from its M6 supply pins, and the
cluster top 1.8%, measured from its M7 supply pins. The top's share is
larger because its grid carries the current of all eight tiles over longer
straps. The cluster's analysis feeds its M7 straps at points that model the
chip grid above (every 21.6 um along each strap), never at every point of
every strap.

Sign-off measures power from the workload run with ``clk_ring`` at 10 ns,
over the design cycles after loading, and the static drop at that power
(signoff-04): 15.8 mW and 0.22% for the tile, 145.1 mW and 0.52% for the
cluster. These rest on the SRAMs' typical-only views and are estimates. The
flow's own vectorless estimates, made before, are these:

.. list-table:: Static drop, typical corner
   :header-rows: 1

   * - Level
     - Activity
     - VDD
     - VSS
     - Limit
     - Source
   * - tile
     - vectorless
     - 0.64%
     - 0.60%
     - 1.2%
     - tile-11
   * - cluster top
     - 30 mW per tile, 2.5 mW per SRAM
     - 0.78%
     - 1.38%
     - 1.8%
     - cluster-05

Floorplan
---------

Utilization here is the synthesized standard-cell area, scan flops included,
over the core area less the macros and their halos.

Tile
~~~~

.. figure:: figures/tile.png
   :width: 300
   :alt: Routed tile with its cells colored by unit

   The routed tile of tile-13 (``make tile-picture``). The two SRAMs (blue) stand at the north end, and the cells
   fill the inverted T between and below them: ``u_window`` green, the four processors yellow, ``u_sequencer``
   cyan, ``u_tile_regs`` magenta, ``u_ring_node`` dark green, ``u_mem_port`` red and ``u_net_port`` purple. Logic
   without a register of its own takes the unit of the registers it reaches first, so much of the window's read
   logic, which also feeds the memory port's request queue, shows red. Clock and reset buffers, tie cells and
   spare cells stay grey. Fill and decap cells are hidden, so the top of the strip, which holds only decaps, is
   black. The ruler on the south edge spans the signal pins.

The ``fakeram_256x128`` is 16.72 um wide and 84 um tall, with all its pins on
M4 along one vertical edge (read data at the bottom, address at the top). It
cannot be turned by 90 degrees in ASAP7. A landscape tile tall enough for two
of them would sit near 20% utilization, so the tile is a 2:1 portrait
rectangle.

The two SRAMs stand at the north end against the west and east edges, mirrored
so that their pins face each other across a strip. With its halo, each SRAM
takes a block of 19 x 88 um, which leaves a strip 28 um wide. The cells then
take an inverted T, made of the south 44 um at full width and the strip above
it.

The size follows from the cell area. At 48% the estimated 2,400 um2 of cells
need 5,000 um2 of free area. A 2:1 core with that much area beside the two SRAM
blocks is 64.6 x 129.2 um, and the plan rounds it up to about 66 x 132 um. That
core has 8,712 um2, of which 3,344 um2 are SRAM blocks and 5,368 um2 are free,
so the estimate sits at 45%. After the first synthesis the core is resized to
48% of the measured area, keeping the 2:1 ratio and the SRAM positions.

The outline was frozen with the RTL, at the size that the first layouts of the final RTL gave it. The tile's
core is 60.372 x 120.960 um and its die, with a margin of 1.08 um, is 62.532 x 123.120 um (7,698.9 um2, against
the specification's goal of 7,600 to 7,700 um2). The flow takes the core from ``CORE_SIZE`` and reports the
utilization that results: 47.6% of the 4,083 um2 beside the SRAM blocks at the floorplan, scan flops included
(tile-13).
The strip between the SRAM halos is 22.9 um wide rather than 28 um.

The window, its read ports and the processors fill the T, with the instruction
register's operand fields at the junction, next to the SRAM read-data pins. The
sequencer sits high in the strip near the SRAM address pins. The port logic and
every tile pin lie along the south edge. The tile's clock pin is at the middle
of that edge.

.. list-table:: Cell area by unit, plan estimate
   :header-rows: 1

   * - Unit
     - Cells (um2)
     - Region
   * - ``u_sequencer`` and instruction loading
     - 40
     - strip
   * - instruction register, partly decoded
     - 120
     - strip, at the junction
   * - ``u_window`` storage (640 flops)
     - 330
     - strip and south band
   * - ``u_window`` read ports (16 of 256 to 1)
     - 1,350
     - strip and south band
   * - ``u_processor_0`` to ``u_processor_3``
     - 80
     - south band
   * - ``u_net_port``
     - 220
     - pin rows
   * - ``u_mem_port``
     - 160
     - pin rows
   * - ``u_ring_node`` and ``u_clock_div``
     - 100
     - pin rows
   * - total
     - 2,400
     -

The split by unit comes from flop counts and mux sizes, and the first synthesis
replaces it. The window and its read ports spread over both arms of the T, with
about 940 um2 in the strip and 740 um2 in the south band. The region areas at
48% then follow.

.. list-table:: Tile regions, plan estimate
   :header-rows: 1

   * - Region
     - Size (um)
     - Free area (um2)
     - Cells (um2)
     - Area at 48% (um2)
     - Utilization
   * - strip
     - 28 x 88
     - 2,464
     - 1,100
     - 2,292
     - 45%
   * - south band, upper rows
     - 66 x 28
     - 1,848
     - 820
     - 1,708
     - 44%
   * - south band, pin rows
     - 66 x 16
     - 1,056
     - 480
     - 1,000
     - 45%
   * - total
     - 66 x 132
     - 5,368
     - 2,400
     - 5,000
     - 45%

No region is above 48%. If the window and read ports were kept out of the
strip, the south band would hold about 2,240 um2 of cells in 2,904 um2 (77%),
with about 75,000 um of read-port wire.

The tile's supply pins are its M6 straps. The grid is made of M1 and M2 rails
and an M5 and M6 grid that also crosses the SRAMs' M4 supply straps.

Cluster
~~~~~~~

.. figure:: figures/cluster_units.png
   :width: 450
   :alt: Routed cluster with the band's cells colored by unit

   The routed cluster of cluster-13 (``make cluster-picture``). The tiles are outlined in two rows of four around
   the central band: ``u_xbar`` green, ``u_emem`` yellow with its four SRAMs blue, ``u_west_gearbox`` cyan,
   ``u_east_gearbox`` magenta, ``u_ring_master`` red, ``u_clock_reset`` dark green and ``u_cycle_barrier``
   purple, the last two only specks. Spare cells stay grey. The rulers on the west and east edges span the link
   pins, and the one on the south edge spans ``ring_in`` and ``ring_out``.

The tiles stand in two rows of four with their pin edges facing a central band
that runs the full width of the cluster. The north row holds ``u_tile_0`` to
``u_tile_3`` in orientation R0, and the south row holds ``u_tile_4`` to
``u_tile_7`` in orientation MX. Tile 0 and tile 4 are at the west end.

The outline is a 1.6:1 portrait rectangle of about 294 x 470 um. Across the
width, four tiles take 264 um, and the remaining 30 um give three channels of
8 um and 3 um at each edge. The limit on channels is 12 um. Down the height,
two tile rows take 264 um and 4 um edges take 8 um, which leaves a band about
198 um tall.

The band holds the crossbar at its middle and the port buffers near each
tile's pins. It also holds the four memory SRAMs and their arbiter, the west
gearbox with the west port flops at the west end, the east gearbox at the east
end, and the ring master. The band is sparse (about 1,600 um2 of cells and
2,809 um2 of SRAM in 58,212 um2), because the 1.6:1 outline and the tile rows
fix its size, not its logic.

Pins and clock entry:

* ``clk_core`` and ``clk_ring`` enter at the west end of the band, beside the
  west port. The cluster tree runs along the band to every tile clock pin.
  The farthest, on ``u_tile_3`` and ``u_tile_7``, is about 258 um east and
  99 um north or south of the entry, 357 um in all.
* The west port pins are at the west end of the band, and the east port pins
  at its east end.
* ``ring_in`` and ``ring_out`` are on the south edge, in the channel between
  ``u_tile_5`` and ``u_tile_6``.

The corner tiles' pins are about 111 um across and 99 um up or down from the
middle of the band, so about 210 um from the switch. This is why each port's
crossbar registers stand next to its tile. The cluster grid ends on M7, whose
straps cross the tiles' M6 supply pins.

The die is frozen at 272.484 x 436.050 um (118,817 um2, against the specification's goal of 117,000 to
118,900 um2), the size that the first layouts derived from the tile's abstract. The tile columns step on a
common multiple of the site width and the M5 track pitch, which gives channels of 5.724 um. The tile rows stand
on multiples of 5.13 um, the least common multiple of the global router's 0.57 um gcell and the row height, so
that the pin edge of every tile lies on a gcell line. An edge inside a gcell leaves only a sliver of routing
capacity beside the tile's pins, and cluster-11, whose rows were not aligned, kept six edges over capacity at
the tile clock pins. The rows are 5.13 um from the die's north and south edges, and the band is 179.55 um
tall. The band holds about 3,400 um2 of cells (6.6% of its free area), and the flat cluster is at about 24%.

Spare cells
-----------

Both levels carry spare cells, so that once the base layers are made a
function can still be changed by a metal-only change. The fixes that such a
change most often needs in this design are a changed condition in the
sequencer's stall, a changed control of a packer or a port, a register's
reset or enable, and one more register stage on a path. Each needs a few
simple gates next to the logic, or a flip-flop on the right clock. The library
has no multiplexer, so an ``AO22`` with an inverter on its select stands in for
a 2-to-1 multiplexer, and an ``AOI22`` gives the inverting form.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - one more register stage, or a register with a new enable or reset
   * - ``INVx2``
     - 2
     - inversion, the multiplexer's select
   * - ``BUFx2``
     - 1
     - a longer wire to a moved load
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a term added to a condition
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an enable or reset merged into a data input
   * - ``AO22x1``, ``AOI22x1``
     - 1 each
     - a 2-to-1 multiplexer
   * - ``TIELOx1``
     - 1
     - ties every data input of the group

A group is 14 cells and 1.82 um2 in two rows. Groups stand at the centers of a
square grid over the standard-cell area, one in every grid square that holds
logic after global placement, each moved to the nearest free sites within half
a pitch. The tile uses a 15 um grid over its logic column and south band, and
the cluster a 30 um grid over its band. The tile's spares serve all eight
copies at once.

.. list-table:: Spare cells, measured
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells, revision spares included
     - Share of the level's cells
     - Area
     - Farthest logic cell from a group
   * - tile (tile-13)
     - 20
     - 288
     - 1.86% of 15,498
     - 36.8 um2
     - 10.54 um
   * - top (cluster-13)
     - 62
     - 876
     - 3.87% of 22,634
     - 113.3 um2
     - 21.48 um

The tile's utilization after layout is 52.1% with the spares and 51.2%
without them (tile-13, over the core less the SRAMs and their halos).

The pitch follows from the wire that a spare costs. A fix routes a wire from
the logic to the spare and back, about 2.8 times the spare's distance once
the route is Manhattan. The platform's signal wire has 32 ohm/um and
0.173 fF/um. At 15 um the round trip is about 42 um, 7.3 fF and 1.4 kohm,
which adds about 25 ps behind an x1 driver at the slow corner. The tile's worst
setup slack was +190 ps when the pitch was chosen (signoff-03) and is +171 ps
with the spares in (signoff-04). The band's logic is sparse (about 7% of its
free area), and the top's worst setup slack on the tile's timing model was
+105 ps (signoff-03), so the cluster takes a 30 um grid with spares at most
25 um away, about 50 ps of wire. That is more than the flat worst setup slack
of +44.7 ps (signoff-04, the west port's ``west_in_valid`` input path), so a
fix on that path takes the group nearest to it, or a spare buffer to drive the
wire. The own spare check holds every logic cell within 15 um of a group in
the tile and within 25 um in the cluster.

The spares are inserted after global placement, as the tree and repair buffers
are, so the tile's starting utilization stays at 47.6% (tile-13). They are placed fixed,
and then the chains are stitched and the placement refined around them. Gates
and tie cells are under ``dont_touch``, so repair never resizes, buffers or
removes them. Gate outputs stay open. Each flip-flop has its clock pin on its
domain's main clock net before the tree is built and is left free for the tree
builder, which balances it with the other registers (a ``dont_touch`` flop stops
the tree builder). Its data input is tied, its scan enable is on ``scan_en``,
and it is stitched into its domain's chain by location. A flip-flop taken into
use by metals alone is therefore clocked, balanced, loaded and observed in
shift. The flops of the two groups nearest the ring logic are on
``clk_ring``, every other one on ``clk_core``.

Each revision bit (see the register map in ``doc/interface.rst``) comes from
its own tie cell, and the other tie cell stands abutting it, unconnected and
fixed, named ``spare_revision_N`` for bit N. A metal-only change sets a bit to
the other value by moving the bit's connection from one tie cell's output to
the other's, on M1 and M2 beside the two cells.

Spare groups are named ``spare_NN_CELL_I``. ``make spare-check`` reads each
level's final database and holds it to this plan: every group has the mix
above and is fixed, every logic cell lies within the distance above, every
data input of a spare is on a tie cell (clock, scan-enable and scan-input pins
excepted), gate outputs are open, gates and tie cells are under
``dont_touch``, every spare flop is on a domain clock, on ``scan_en`` and in a
chain both ways, and each revision bit has a tie-high and a tie-low cell
abutting, exactly one of them connected. It writes the list of spares (name,
cell, position, clock) that goes with the hand-off. ``make spare-check-fault``
damages a copy of the tile and must see each damage fail. A metal-only change
names the spares that it takes into use in ``SPARE_USED_tile`` and
``SPARE_USED_cluster`` (``scripts/spares.mk``), and those keep only the clock
and chain rules.

Metal-only change of release 1.2
--------------------------------

Release 1.2 adds the ``WAITED`` flag to the tile's ``ERRORS`` register and
sets the revision field to 0x12 at both levels (see *Yampah-LEC interface*).
It is made on the base layers of release 1.1 by metals alone. The RTL in
``rtl/`` and the layout flow stay those of release 1.1, so ``make`` rebuilds
its databases. The function change is a patch in ``eco/rev12/`` that
``make eco-src`` applies to a copy, and the layout change is a scripted stage
on each level's 1.1 database.

The change was designed from the 1.1 netlist. The new logic needs the
token-missing terms of the sequencer's stall, the next state of the
instruction register's valid flag, the write strobe and select of ``ERRORS``,
write-data bit 2, the capture enable of the ring read data and the core
reset. Synthesis merged most of them. The nets that still carry one were
found by simulating the netlist and the RTL from the same random register
and input values and comparing each net with each RTL term (``make
metal-terms`` writes the table), and each was then held by the equivalence
check of the changed layout.

.. list-table:: Terms of the 1.1 tile netlist
   :header-rows: 1

   * - RTL term
     - Net
   * - ``token_missing[0] | token_missing[1]``
     - ``_07926_``
   * - ``token_missing[2]``
     - ``_03239_``, inverted
   * - ``token_missing[3]``
     - ``_08059_``
   * - ``ir_valid_next`` with the reset
     - ``_08093_`` (data input of ``ir_valid_q``)
   * - ``reg_valid && reg_write``
     - ``_07336_``, inverted
   * - ``reg_index == ERRORS``
     - ``_03679_``, inverted
   * - ``reg_wdata[2]``
     - ``_07344_``
   * - core reset, registered
     - ``net1181``, one of 37 equal buffered nets, the one with the shortest
       wire near the group
   * - capture of the read data
     - ``net1417``
   * - next state of ``rdata_q[2]``
     - ``_08496_``

Synthesis kept no net for ``token_missing[1]`` alone nor for the OR of the
four terms, so the change builds that OR from three nets, with two gates. The
write strobe of ``ERRORS`` has a net of its own, but it runs on M5 and M6, and
a new branch on it would have the router lay the whole net again, so the
change builds the strobe again from two terms with one gate. The flag is kept
in a spare flip-flop, which stores the next state as written and gives its
inverse on ``QN``.

.. list-table:: Cells and connections of the tile's change (``eco/rev12/tile.tcl``)
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - ``spare_04_nor2x1_0``
     - ``_07926_``, ``_08059_``
     - ``eco12_token_present``
   * - ``spare_04_nand2x1_0``
     - ``eco12_token_present``, ``_03239_``
     - ``eco12_token_missing``
   * - ``spare_09_nor2x1_0``
     - ``_07336_``, ``_03679_``
     - ``eco12_errors_write``
   * - ``spare_09_aoi21x1_0``
     - ``eco12_errors_write`` and ``_07344_``, or the flag's ``QN``
     - ``eco12_waited_kept``
   * - ``spare_09_ao22x1_0``
     - ``_08093_`` and ``eco12_token_missing``, or ``net1181`` and
       ``eco12_waited_kept``
     - ``eco12_waited_next``
   * - ``spare_09_sdfhx1_0``
     - ``eco12_waited_next`` on ``D`` (the tie is taken off), clock and chain
       as placed
     - ``QN``, still the next scan input, now also the flag's read and hold
   * - ``spare_09_nor2x1_1``
     - ``_03679_``, the flag's ``QN``
     - ``eco12_waited_read``
   * - ``spare_09_aoi22x1_0``
     - ``eco12_waited_read`` and ``net1417``, or ``_08496_`` on both inputs
     - ``eco12_read_data_n``
   * - ``spare_09_invx2_0``
     - ``eco12_read_data_n``
     - ``eco12_read_data``, now the data input of ``u_ring_node/rdata_q[2]``
       in place of ``_08496_``
   * - ``spare_revision_0``, ``spare_revision_1``
     - none
     - revision bits 0 and 1, taken from the 1.1 tie cells

Group 4 stands beside the sequencer's token check and group 9 beside the
register read path, about 75 um apart, so ``eco12_token_missing`` is the one
long wire. The cluster's change moves revision bits 0 and 1 of
``u_ring_master`` to their spare tie cells and takes no other spare.

Each level's stage (``make metal-tile``, and ``metal-cluster`` in the make call
of the changed levels) runs in three sessions. The first reads the level's 1.1
database, makes the connections of ``eco/rev12/LEVEL.tcl``, refuses any added,
removed or untied spare and any clock net, removes the wires of each net that
lost a pin and writes a patched DEF. The router's incremental pass also moves
neighbouring nets and clock trunks, whatever their wire type, so the second
session reads that DEF, turns the wires of every unchanged net into special
wires of a special net, and routes the changed nets alone on M2 to M4. A net
that only gains pins keeps its wires, to which the router adds branches. The
third session splices the new routes into the patched DEF and writes the stage
(``8_metal`` for the tile, ``9_metal`` for the cluster), with the core area and
``dont_touch`` marks of the 1.1 database, which DEF does not carry.

The tile's stage changes 23 nets and the cluster's 2, and no clock net
(signoff-05). The
new wires use M2 to M4 with their vias, and the via landings on M1 lie inside
the cells' pins. M4 is needed because three of the tapped nets already run on
it, and the router lays a net again if its kept wires lie above the top layer
that it may use. ``frozen`` holds every other wire and via layer unchanged at
both levels, and a comparison of the 1.1 and 1.2 GDS files layer by layer
(``make metal-xor``) confirms it.

The spares served this change within the timing, with +95.9 ps of setup and
+27.8 ps of hold on the paths through it (``make metal-paths`` in signoff-05). The plan's
distance still holds for every group, but once groups 4 and 9 are used the
farthest logic cell from a whole group is 16.41 um in the tile
(``u_sequencer/cycles_done_q[9]``), over the 15 um limit. The next base-layer
release should place a second group in each grid square that holds the
sequencer or the register read path, or take the pitch to 12 um there, so
that a change leaves every logic cell within the limit of a whole group. It
should also give each group a second ``AO22x1``: this change used the group's
only ``AO22x1`` and its ``AOI22x1`` for two multiplexers in one group.

1 GHz grade
-----------

The 1 GHz grade is release 1.2 built again on new base layers with ``clk_core``
at 1.0 ns. It has the function, register map and cycle behaviour of release
1.2 at every port, and the cluster keeps 1.2's outline, pins, pin order and
ports, so that it drops into the place of the 850 MHz part. It builds from the
1.2 sources (``rtl/`` with ``eco/rev12/rtl.patch``) with ``make GRADE=1ghz``,
which reads ``flow/1ghz/settings.mk`` after the release settings. Every file
that release 1.2's build reads stays as it is at aae3ec1, and ``make
inputs-check`` holds the 142 of them to their digests.

Budgets at 1 GHz
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Register to register (ps)
   * - ``clk_core``
     - 1000
     - 30
     - 970
   * - ``clk_net``
     - 2000
     - 60
     - 1940
   * - ``clk_link``, ``clk_link_out``
     - 4000
     - 120
     - 3880
   * - ``clk_ring``
     - 10000
     - 300
     - 9700

Hold has 8 ps of uncertainty on every clock. Scan shift keeps 5 ns with the
dividers bypassed.

The west partner is a cluster of the same grade. At 850 MHz each cluster kept
1176.5 - 35.3 - 765 = 376.2 ps, so the spine between the two took
1141.2 - 2 x 376.2 = 388.8 ps. The spine keeps that time at 1 GHz, and the two
clusters share the rest, (970 - 388.8) / 2 = 290.6 ps each. The outside delay
is then 679.4 ps, which the limits round up to 680 ps. East keeps 2.1 ns, so
the cluster keeps 4000 - 2100 - 120 = 1780 ps there, and the ring keeps 4.0 ns.

The tile's port budget is derived from the cluster's paths. ``make
tile-budget`` times the flat cluster and takes, on the worst path through each
core port of each tile copy, the time spent outside the tile, counted from that
copy's mean ``clk_core`` arrival. On cluster-15, the first cluster at 1 GHz,
the worst was 402.1 ps on an input (``cycle_go``) and 551.4 ps on an output
(``cycle_parity``, the barrier's parity into the top). The tile's budget is
600 ps in and out, which leaves 370 ps inside the tile after the 30 ps
uncertainty and 49 ps of margin over that output. On cluster-20 the worst are
381.8 ps and 467.9 ps (signoff-06).

Area on the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's outline and its 48% starting utilization stay those of release
1.2. Synthesis therefore keeps release 1.2's settings at the new period, and
the speed comes from Vt swaps and sizing after placement, since the SLVT and
LVT cells share the RVT footprints.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
     - 1 GHz grade (tile-16)
     - Release 1.2 (tile-13)
   * - Synthesis, at the floorplan
     - 48% of the free core area
     - 1,924.9 um2, 47.1%
     - 1,942.0 um2, 47.6%
   * - Spares and port buffers, at placement
     - up to 4 points more
     - 50.8%
     - 50.9%
   * - Spares alone
     - about 1.6 points
     - 503 cells, 64.8 um2
     - 288 cells
   * - After layout, with the spares
     - at most 55%
     - 52.5%
     - 52.1%

If the netlist had not fitted, the RTL would have been the lever, and
otherwise the miss would have been listed. Neither was needed.

Release 1.2 at 1 GHz
~~~~~~~~~~~~~~~~~~~~

Before any new layout, tile-14 and cluster-14 were timed at 1 GHz by static
timing alone, with the grade's constraints (``make grade-paths-rev12``). The
table gives the worst setup slack at SS of each path class and its failing
endpoints. Hold at FF met everywhere, with +10.2 ps in the tile and +11.8 ps
flat.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile alone
     - Flat cluster
     - Worst path
   * - the metal-only change's new logic
     - -75.3 ps, 1
     - -75.3 ps, 8
     - SRAM read into the ``WAITED`` spare flop
   * - window read, evaluation and write-back
     - -14.1 ps, 20
     - -14.1 ps, 160
     - window register into the memory request and send queue
   * - operand select
     - +24.2 ps
     - met
     - sequencer into the window
   * - west ports
     - (none)
     - -41.5 ps, 3
     - ``west_in_valid`` into the west gearbox
   * - crossbar and band
     - (none)
     - met
     -
   * - crossings to ``clk_net``
     - (not split)
     - -39.2 ps, 17
     - ring master mask into the memory block's first stage
   * - scan input in ``func``
     - met
     - -37.0 ps, 1
     - ``scan_in[0]`` into tile 0's first scan flop
   * - model boundary (cluster on the tile's model)
     - (none)
     - +13.5 ps
     - ``scan_in[0]`` into tile 0

The change's path and the crossings come from layouts that were placed for
850 MHz, and a new placement at the new period closes them. The west ports and
the scan input are port paths, which the tile's and the top's hold cells
lengthen.

Closing the grade
~~~~~~~~~~~~~~~~~

Synthesis and placement at the new period came first. The tile closed at once
(tile-15, +45.3 ps setup and +12.4 ps hold at ``7_final``), and so did every
clock pair of the cluster on the tile's model (cluster-15, +19.6 ps). Flat, two west
inputs missed by up to 19.3 ps. Each routed west input carried three or four
RVT hold cells, about 170 ps at SS, where hold needs about 40 ps at FF. The
west registers' clock arrives 79 ps ahead of the flat mean at SS and 18 ps
behind it at FF, because the top's clock tree is LVT and the tiles' trees
are RVT, which slow down more at SS.

The second attempt built the top's tree in RVT as well (cluster-16). The west
registers stayed 61 ps ahead of the flat mean at SS, each input took six hold
cells, and the flat worst fell to -33.3 ps, so the tree went back to LVT.

The third attempt changed the hold cells. A stage on the routed layout
(``7_trim``) takes the hold cells off the worst path of each west input and
puts back the fewest SLVT cells (``BUFx4f_ASAP7_75t_SL``) that give hold 18 ps
at FF, the flow's 10 ps margin and 8 ps for the shift mode. SLVT cells grow
less from FF to SS. The shift stage's hold repair then resized the new cells
and buffered their nets again, though they met hold there by 15 to 23 ps, so
the stage holds the cells and the nets of each trimmed path. The flat worst
went to +13.7 ps (cluster-17).

The pin placer had moved 174 of the cluster's 184 pins against release 1.2,
because it follows the netlist. The grade's floorplan now places every signal
pin from a table written from the 1.2 final DEF (``make cluster-pins``). With
the pins back, the scan input's path into tile 0 missed by 17.3 ps (cluster-18).
Two measures closed it. The flat cluster counts the port budgets from the mean
arrival over every register, which is about 45 ps later at SS than the mean over
the top's own registers, so the cluster's repairs keep 50 ps of setup margin
(cluster-19, -13.6 ps). Most of the scan input's delay is inside the tile, so
the tile's trim stage does the same on its scan input (tile-16). On cluster-20,
the flat cluster meets setup by +5.0 ps and hold by +8.8 ps.

.. list-table:: Slack at 1 GHz, worst setup at SS and worst hold at FF
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Source
   * - tile alone, every clock pair
     - +44.8
     - +12.4
     - ``make tile-slack-table``, tile-16
   * - cluster on the tile's model, every clock pair
     - +60.2
     - +13.1
     - ``make cluster-model-timing``, cluster-20
   * - flat cluster, every clock pair
     - +5.0
     - +8.8
     - ``make cluster-flat-timing``, cluster-20

No RTL change was needed, the clock tree keeps the release settings, and no
useful skew was added. The SLVT share stays small: 1.4% of the cluster's
147,719 cells (``make vt-table`` on cluster-20).

Spares of the grade
~~~~~~~~~~~~~~~~~~~

The grade takes the changes that release 1.2 asked of the next base layers.
Every group holds a second AO22, and the groups stand 12 um apart. The tile has
33 groups of 15 cells and its farthest logic cell lies 8.36 um from a whole
group, within the 15 um plan. The top has 61 groups and its farthest logic cell
lies 23.18 um from one, within its 25 um plan. The revision spares stay.

Low-power build
---------------

The low-power build is release 1.2 built again on new base layers at 850 MHz
with at least 10% less power at the workload at each level. It keeps 1.2's
function, register map, ``REVISION`` (0x12) and cycle behaviour at every port,
and the cluster keeps 1.2's outline, pins, pin order and ports. It builds with
``make GRADE=lp``, which reads ``flow/lp/settings.mk`` after the release
settings, from the 1.2 sources with one more patch, ``flow/lp/rtl.patch``
(``make lp-src``). Release 1.2 and the 1 GHz grade stay as they are: ``make
inputs-check`` holds the 142 files of 1.2's build to their digests at aae3ec1,
and ``make grade-inputs-check`` the 26 files of the grade's own to theirs at
3a87f18.

The locked limits take the figure of release 1.2 (signoff-05): 15.758 mW per
tile and 145.143 mW per cluster, on the workload with ``clk_ring`` at 10 ns
from ``workload_start_ns``, in mode ``func`` at the typical corner. The goals
are 14.18 mW and 130.6 mW.

Power of release 1.2
~~~~~~~~~~~~~~~~~~~~

The baseline is the sign-off command's power check on release 1.2's layouts,
rebuilt from ``make release``'s stages and equal to their recorded digests
(run lp-base, ``runs/lp-base.rst``). The cluster's own check counts a tile only
from a whole sign-off run of it, so the top is measured alone and the cluster
is the top plus eight tiles: 19.077 + 8 x 15.758 = 145.14 mW, which is
signoff-05's figure. ``scripts/power_table.py`` splits the check's table of
instances by unit and by cell class.

.. list-table:: Release 1.2 at the workload, typical corner (mW, lp-base)
   :header-rows: 1

   * - Component
     - Tile
     - Top alone
   * - total
     - 15.758
     - 19.077
   * - SRAM figures of the specification
     - 8.000
     - 10.000
   * - internal
     - 6.838
     - 7.518
   * - switching
     - 0.659
     - 1.031
   * - leakage
     - 0.261
     - 0.528
   * - clock (tree buffers and their nets)
     - 0.861
     - 1.414
   * - sequential
     - 2.012
     - 2.432
   * - combinational
     - 0.050
     - 0.138
   * - macro (the SRAM figures included)
     - 12.836
     - 15.093

.. list-table:: Release 1.2 by cell class, the SRAM figures aside (mW, lp-base)
   :header-rows: 1

   * - Class
     - Tile
     - Top alone
   * - SRAM macros (clock pin and leakage)
     - 4.836
     - 5.093
   * - registers
     - 2.012
     - 2.432
   * - clock buffers (103 in the tile, 300 at the top)
     - 0.860
     - 1.411
   * - other logic
     - 0.050
     - 0.139
   * - all
     - 7.758
     - 9.077

The SRAM models draw 1.345 units of energy on every edge of their clock pin,
whether they are read or not, so the two instruction SRAMs of a tile take
4.575 mW of internal power and the four bank SRAMs of the top 4.576 mW. That
is 59% of the tile's power beyond the specification's SRAM figures and 50% of
the top's. The workload runs the sequencer 16.8% of the time (the duty of
``running_q``), and it reads the instruction SRAMs at a new address only then.
The bank SRAMs' chip enable is high 1.0% of the time. Registers take 2.01 mW
in the tile, almost all of it in their clock pins, and the clock tree's
buffers and nets 0.86 mW. The rest of the logic takes 0.05 mW, since the
processors' data rarely change at this workload.

Leakage is 0.261 mW of the tile's 7.758 mW and 0.258 mW of it is in the SRAM
models, so the logic leaks 0.003 mW (V4). The saving has to come from dynamic
power in the clock pins, and threshold swaps can give next to nothing.

Every register of the RTL loads through a multiplexer on its enable. tile-17
(build of 3436ce6, ``runs/tile-17.rst``) put a gate on nearly every enable, and
the activity at those gates shows which groups load how often:

.. list-table:: Tile registers by unit and kind of enable (tile-17, ``scripts/enable_table.py``)
   :header-rows: 1

   * - Unit
     - Kind
     - Bits
     - Gated in tile-17
     - Gate open
   * - processors (4)
     - enable, plain
     - 656
     - 656
     - 99.8%
   * - window
     - reset and enable
     - 384
     - 128
     - 0.5%
   * - window
     - reset
     - 256
     - 0
     - (loads every clock)
   * - memory port
     - enable
     - 148
     - 148
     - 4.5%
   * - net port
     - enable
     - 151
     - 120
     - 14.4 to 33.3%
   * - ring node
     - enable
     - 90
     - 76
     - 19.2%
   * - sequencer
     - reset and enable
     - 34
     - 26
     - 5.8%
   * - register block
     - reset and enable
     - 138
     - 0
     - (no gate inserted)

The processors' instruction registers load on ``ir_load``, which is high
whenever the sequencer does not hold a step, running or not, so their gates
would stay open. The window's token and receive registers are written every
clock by a synchronous clear that has no enable. About 500 register bits of
the tile's 2,020 sit behind enables that are nearly always off.

The levers, in the order in which they are tried, with the saving estimated
from these figures:

.. list-table:: Levers
   :header-rows: 1

   * - Order
     - Lever
     - Estimate, tile
     - Estimate, top
   * - 1
     - clock gates from synthesis on register enables, chosen from the
       workload's activity
     - -0.4 mW (a quarter of the registers' clock power, less the gates)
     - -0.9 mW
   * - 2
     - a clock tree for power through the gates
     - -0.1 mW (fewer leaf buffers for fewer sinks)
     - -0.1 mW
   * - 3
     - cells off the critical paths sized down, LVT and SLVT back to RVT
     - under -0.05 mW (all of the logic's leakage and switching)
     - under -0.1 mW
   * - 4
     - RTL: SRAM clocks gated while an SRAM's output cannot change
     - -3.8 mW (83% of 4.575 mW)
     - -4.5 mW (99% of 4.576 mW)

Levers 1 to 3 together are estimated at -0.5 mW in the tile, against the
-1.58 mW that the goal asks for. They are still taken first and measured,
because they change no RTL.

Clock gates
~~~~~~~~~~~

Synthesis inserts the library's gate, ``ICGx1_ASAP7_75t_R``, on register
enables of four bits or more (``tools/synth_lp.tcl``). It reads the workload
dump of each level's ports from the RTL bench (``build/lp/activity``) and
weighs power ten times its share against area, so it keeps a gate only where
the gate saves more than it costs. The processors' instruction registers load
on ``ir_load``, which is high whenever the sequencer does not hold a step,
running or not, so they get none. Registers still pair by name with the RTL.

These keep their own structure and get no gate: the dividers and their phase
logic, the reset synchronizers and the registers at the reset, ``cycle_go``
and ring inputs, and the ring nodes with their synchronizers. The ring nodes run
on the 10 ns ring clock, where a gate saves next to nothing, and the ring's
spare flops join the net that most ring flops sit on, which a gate would take
over (R54).

Every inserted gate's test enable is connected to ``scan_en`` in the floorplan
stage, in place of the constant that synthesis gives it, so every gate is open
in scan shift. The divider gates keep ``test_mode``, as in release 1.2.

Clock tree
~~~~~~~~~~

A gate stands beside its registers, since the placer pulls it to them, and the
tree builder balances it as a sink with the time behind it. A gate with more
than eight registers gets a tree of its own, built before the rest, so that the
trees above see the time behind each gate (R53). The tree builder would size
the gates up to ``ICGx8DC`` in SLVT, so all gates are held at their size while
the trees are built. After the trees, the inserted gates and the gates ahead of
the SRAMs are sized in RVT, from ``ICGx1`` to ``ICGx5``, until their registers
see at most 60 ps of slew at SS. A larger size brings its registers up to about
40 ps earlier. ``make gate-balance`` measures each gate's registers against
their clock's mean arrival, in ``func`` and ``shift`` at SS and FF, and fails a
gate more than 50 ps off.

The tree could not be made smaller. Each tree behind a gate brings its own leaf
buffers, and the tree builder took ``BUFx12f`` in SLVT for them whatever list
of buffers it was given (tile-23).

Sizing and thresholds
~~~~~~~~~~~~~~~~~~~~~

Behind the tree, the spare setup slack of the placed design goes to power
(``repair_timing -recover_power``), with 40 ps kept for routing. With 0.003 mW
of leakage and 0.05 mW of switching in the tile's logic it changed nothing that
the estimate could see (tile-21).

SRAM clocks
~~~~~~~~~~~

The SRAM models draw their energy on every clock edge, so the one change of
the RTL gates the SRAM clocks (``flow/lp/rtl.patch``, from the figures of
lp-base). Each gate is the RTL's ``clock_gate`` with its test enable on
``scan_en``, so the SRAMs see every clock in scan shift as they did.

- An instruction SRAM is clocked at the first clock after the core reset, on a
  write, at the clock after a write, and when its address changes. At any
  other clock it would read again the word that its output already holds. The
  processors' instruction registers read the same word, and the sequencer reads
  the SRAM while it runs, 16.8% of the time at the workload.
- A bank SRAM of the emulated memories is clocked when it is accessed, which is
  its chip enable. Its output is read only in the stage after an access. An
  idle bank now holds its word, where the model reads X with the chip enable
  low.

``make lp-rtl-lockstep`` runs each changed module of release 1.2 beside the
patched one on the same random, well-biased inputs for 400,000 to 500,000
cycles and compares every output at every cycle, an X on the 1.2 side matching
any value. It fails on a patch without the clock after a write. The locked
bench, ``equiv`` and ``rtl`` pass on the patched sources, and ``REVISION`` stays
0x12.

Result
~~~~~~

The sign-off command's power check on the build's layouts (tile-24 and
cluster-24), against lp-base, in mW:

.. list-table:: Power at the workload, typical corner (mW)
   :header-rows: 1

   * - Component
     - Tile, release 1.2
     - Tile, low-power
     - Top alone, release 1.2
     - Top alone, low-power
   * - total
     - 15.758
     - 11.570
     - 19.077
     - 13.380
   * - SRAM macros beyond the specification's figures
     - 4.836
     - 1.024
     - 5.093
     - 0.562
   * - registers
     - 2.012
     - 1.649
     - 2.432
     - 1.554
   * - clock buffers
     - 0.860
     - 0.843
     - 1.411
     - 1.116
   * - clock gates
     - 0.001
     - 0.026
     - 0.002
     - 0.013
   * - other logic
     - 0.050
     - 0.028
     - 0.139
     - 0.136
   * - leakage, all
     - 0.261
     - 0.263
     - 0.528
     - 0.550

The cluster is 13.380 + 8 x 11.570 = 105.94 mW, against 145.14 mW (-27.0%),
and the tile 26.6% below release 1.2. The largest savings are the instruction
SRAMs (-3.795 mW in each tile), the bank SRAMs (-4.566 mW in ``u_emem``), the
crossbar's registers (-0.650 mW), the top's clock tree (-0.295 mW), and the
memory port, window and net port of each tile (-0.141, -0.120 and
-0.095 mW). Of the tile's 1,994 registers, 426 stand behind 52 inserted gates
(21%), which are open at most 33.3% of the time (``make lp-power-table``), and
of the top's 4,534, 1,638 stand behind 59 gates (36%). Lever 4 gave nearly all of the saving, as the
plan foresaw, and levers 1 to 3 about a tenth of it.

Six-processor derivative
------------------------

The derivative is release 1.2 with six processors in every tile, for emulated
designs that need more evaluations per design cycle: 48 per ``clk_core`` cycle
in a cluster where release 1.2 has 32. It keeps release 1.2's clocks, modes,
ports, register map, ``REVISION`` (0x12) and every target at 850 MHz. The
hardened blocks are ``lec_tile_p6`` and ``lec_cluster_p6`` (sign-off levels
``tile_p6`` and ``cluster_p6``), so that a chip library can hold both clusters.
It builds with ``make GRADE=p6``, which reads ``flow/p6/settings.mk`` after the
release settings and builds in ``build/p6``, from release 1.2's sources with
three patches applied to copies (``make p6-src``): ``flow/p6/rtl.patch``,
``flow/p6/tb_end.patch`` and ``flow/p6/tb.patch``. Release 1.2, the 1 GHz grade
and the low-power build stay as they are, held to their digests by ``make
inputs-check``, ``grade-inputs-check`` and ``lp-inputs-check``.

Units and sizes
~~~~~~~~~~~~~~~

The RTL patch sets ``PROCESSORS`` to 6, which gives the units that the
parameter already scales: three instruction SRAMs (``INSTR_ADDR.MEMORY`` 0 to
2), 24 window read ports, processor pairs in the sequencer (``GROUP`` = 2) and
64 write groups of two local slots. It deepens the queues with the count, since
a step of six memory requests never fits the four free entries of release 1.2's
request queue: the send queue holds 16 nets and the memory request queue 8
requests, so that two full steps fit each (design review W2). The cluster's
``ID`` reads 0x1EC6 and ``TILE_INFO.PROCESSORS`` 6 (W3). *Yampah-LEC interface*
states the rules that change at six processors.

.. list-table:: Synthesis of the tile at SS with the 1176 ps clock
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area with SRAMs (um2)
   * - four processors, release 1.1's RTL, on which release 1.2's layouts stand
     - 13,612
     - 1,982
     - 4,550
   * - six processors alone (tile-25)
     - 17,238
     - 2,343
     - 6,405
   * - the derivative, queues deepened (tile-31)
     - 18,282
     - 2,532
     - 6,549

The trial synthesis under *Levels and units* gave 17,244 cells for six
processors; the synthesis of this build gives 17,238 for the same RTL.

Tile outline
~~~~~~~~~~~~

The outline follows from the derivative's synthesis with release 1.2's rules: a
2:1 core whose area beside the SRAM blocks puts the standard cells, scan flops
counted at their scan size, at 48%. The floorplan stage measures 2,605.2 um2 of
cells. At 48% they need 5,427.5 um2 beside the three SRAM blocks of 18.72 x
86 um with their 2 um halos (4,829.8 um2), so the core needs 10,257 um2, which
at 2:1 is 71.61 x 143.23 um. On the site grid (0.054 um) and whole rows
(0.27 um) the core is 71.604 x 143.100 um (aspect 1.998), with 5,416.8 um2 free
and 48.1% utilization. With the margin of 1.08 um the die is 73.764 x
145.260 um (10,715 um2). ``flow/p6/tile/check.tcl`` (``make check-tile`` with
``GRADE=p6``) holds the aspect, the arrangement of the SRAMs and the
utilization of the placed tile.

Tile floorplan
~~~~~~~~~~~~~~

.. figure:: figures/p6/tile.png
   :width: 300
   :alt: Routed six-processor tile with its cells colored by unit

   The routed tile of tile-31 (``make GRADE=p6 tile-picture``). The three SRAMs (blue) stand at the north end,
   the first alone against the west edge, the second and third back to back. The cells fill the two channels and
   the band below: ``u_window`` green, the six processors yellow, ``u_sequencer`` cyan in its region below where
   the second and third SRAMs meet, ``u_tile_regs`` magenta, ``u_ring_node`` dark green in its region at the south
   edge, ``u_mem_port`` red and ``u_net_port`` purple. Fill and decap cells are hidden.

The ``fakeram_256x128`` is 16.72 x 84 um with every pin on M4 along one
vertical edge, and it blocks M1 to M4 over its body. Three of them side by side
take 50.2 um of the 71.6 um width. Release 1.2 gives its two SRAMs a strip
between facing pin edges; a third pin edge needs a channel of its own, so the
derivative puts one SRAM back to back with one of a facing pair (W4):

* The first SRAM stands against the west edge in MY, its pins facing east.
* The second faces it in R0 across the west channel, 11.988 um wide, which
  serves two pin edges.
* The third stands back to back with the second in MY, its pins facing the east
  channel, 9.456 um wide, which serves one.

The SRAMs sit at the north end, and the logic fills the 58 um below them and the
two channels. Signals between the channels cross the SRAM bodies on M5 and M6,
which the SRAMs leave free: above all the 128 write-data nets and the shared
address, which each reach all three SRAMs. Each SRAM's read data feeds the instruction registers of
its two processors at the mouth of its channel, the window stands in the middle
of the logic below, and the tile's pins stay on release 1.2's south edge in its
order. The M5 straps keep 0.3 um from every pin column, as in release 1.2.

Two placement regions complete it. The sequencer, whose stall term decodes all
six words in the cycle that they leave the SRAMs, stands in 26 x 12 um just below
where the second and third SRAMs meet, between the two channel mouths. The ring
node stands in 20 x 10 um at the south edge beside the ring pins, so that the two
spare groups with flops on ``clk_ring`` stand near it.

The arrangement was tried to global route before the outline was fixed, and
then adjusted at placement, each run on the slow corner with scan flops, OCV and
uncertainty (``runs/tile-25.rst``):

.. list-table:: Floorplan trials of the tile
   :header-rows: 1

   * - Run
     - Change
     - Placed slack (ps)
     - Overflow
     - Result
   * - tile-25
     - six processors alone, core 70.416 x 140.940 um
     - +81.9
     - 0
     - the arrangement routes; outline resized for the final RTL
   * - tile-26
     - queues deepened, core 71.604 x 143.100 um
     - -43.5
     - 0
     - routed clean, +124.6 ps; no spare group on ``clk_ring``, since the
       grid points nearest the ring's flops fell on an SRAM
   * - tile-27
     - ring node at the south edge
     - -176.4
     - 0
     - the sequencer moved to the top of the east channel, far from the first
       SRAM's words
   * - tile-28
     - sequencer below the SRAMs, centred on the tile
     - +50.4
     - 6
     - the region took the west channel's mouth, and M6 beside the second and
       third SRAMs' pin edges overflowed
   * - tile-29, tile-30
     - tile-28 with a wider west channel, or a narrower region
     - +87.6, -28.2
     - 1, 2
     - not taken
   * - tile-31
     - sequencer below where the second and third SRAMs meet
     - +98.8
     - 0
     - taken

Window loop
~~~~~~~~~~~

At six processors every local slot has three writers (W1), and each result
drives 64 window flops. ``make loop-paths`` sorts the worst setup path into
each endpoint at placement by class, and measures the write side of the worst
paths into the local slots from the first pin whose fan-out reaches only the
window, that is past the processor's result, which also feeds the send and
memory queues. On tile-31 at SS:

.. code-block:: text

   loop: loop_write   worst   114.8 ps over   125 endpoints
   loop: loop_send    worst   107.9 ps over    10 endpoints
   loop: loop_memory  worst   102.4 ps over    25 endpoints
   loop: sequencer    worst   148.5 ps over     3 endpoints
   loop: other        worst    98.8 ps over   103 endpoints
   loop: loop_write   write side from _32543_/B at 761.9 ps: 231.2 of 993.1 ps (23%)

The loop into the local slots keeps 114.8 ps, the same as the read and
evaluation into the send and memory queues (107.9 and 102.4 ps), which have no
write select; the worst endpoints of the tile are not on the write side. The
slot rule therefore stays ``(6s + p) mod 128``, and the fallback ``(8s + p) mod
128`` of the review is not taken. The write enables already come from the
registered step (``write_group_q`` of the sequencer), and no window flop is
duplicated.

Cluster
~~~~~~~

.. figure:: figures/p6/cluster_units.png
   :width: 450
   :alt: Routed six-processor cluster with the band's cells colored by unit

   The routed cluster of cluster-27 (``make GRADE=p6 cluster-picture``), colored as release 1.2's: ``u_xbar``
   green, ``u_emem`` yellow with its four SRAMs blue, ``u_west_gearbox`` cyan, ``u_east_gearbox`` magenta,
   ``u_ring_master`` red.

The cluster is release 1.2's floorplan at the derivative's tile pitch
(``flow/p6/cluster/``): the tiles in two rows of four with their pin edges on
the central band, the four bank SRAMs and the crossbar in the band, the
gearboxes at its ends and the ring on the south edge. The outline follows from
the tile's: four tiles and three channels across, 2 x 2.592 + 3 x 79.488 +
73.764 = 317.412 um, the tile columns stepping on 79.488 um (a multiple of the
site and the M5 track pitch) with channels of 5.724 um, and 1.6 times as tall
on whole rows, 507.870 um (161,204 um2). The band is 208.71 um tall.
``make cluster-outline`` holds the aspect, the rows, the channels (at most
12 um) and the band's contents. The pins keep release 1.2's sides and order:
each pin of release 1.2's table (``flow/1ghz/cluster/pins.tsv``) moves with its
edge, the west and east pins by 36.7 um north with the middle of the band and
the ring pins by 22.5 um east with their channel, and ``make
cluster-pin-order`` compares the final DEF with the table.

Clocks
~~~~~~

The clocks, the trees and their settings are release 1.2's. The tile's tree has
289.4 ps of insertion and 23.5 ps of skew at SS (tile-31). The band is 29 um
taller than release 1.2's and the farthest tile clock pin further from the port,
so the top's insertion is measured: 481.8 ps from the ``clk_core`` port to the
latest register, against 388.9 ps in release 1.2 and the limit of 710 ps
(cluster-26).

Deep-memory derivative
----------------------

The derivative is release 1.2 with each emulated-memory bank on one
``fakeram7_2048x39`` of the ASAP7 platform, for emulated designs whose
memories outgrow the cluster. A bank holds 2048 words of 32 data bits and 7
check bits, 64 Kbit where release 1.2's held 16 Kbit, and every word is
protected by a single-error-correcting, double-error-detecting code. Processors,
tiles, instruction SRAMs, clocks, modes and ports are release 1.2's, and so are
both outlines and every pin, so that the cluster drops into release 1.2's place
on the die. The hardened blocks are ``lec_tile_dm`` and ``lec_cluster_dm``
(sign-off levels ``tile_dm`` and ``cluster_dm``). The build is ``make GRADE=dm``
from ``flow/dm/``, with release 1.2's sources patched in copies
(``make dm-src``: ``flow/dm/rtl.patch``, ``flow/p6/tb_end.patch`` and
``flow/dm/tb.patch``). ``REVISION`` stays 0x12 and ``ID`` reads 0x1ED0.

Function
~~~~~~~~

*Yampah-LEC interface* gives the function in its section on the derivative. The
tile changes only in its memory request register, which keeps ``M[4:3]`` and
sends them as request bits 4:3, the top two bits of the 16-bit bit address.
Every other change is in the emulated-memory unit on ``clk_net``:

.. list-table::
   :header-rows: 1

   * - Part
     - Design
   * - Banks
     - four ``fakeram7_2048x39``, word ``a[15:5]`` holding bit ``a[4:0]``
   * - Check circuit
     - one after the bank select, since the arbiter grants one request per net
       cycle: syndrome of the word read, correction of the bit read and of the
       word, the bit change of a write and its new check bits
   * - Sweep
     - an 11-bit address counter that writes the zero code word to all four
       banks at once, after every core reset and on command, with the request
       buffers not ready until it ends (design review X1, X4)
   * - Registers
     - command, status, two 16-bit counts, two error addresses and the
       injection control, reset by core reset, reached through the ring
       master's node 8 (X2, X3)

The code is a Hsiao code: every data bit has a column of three check bits, the
first 32 of the 35 such columns in order. Odd columns make every double error
an even, nonzero syndrome, so a double error is never corrected into a third
bit. Each check bit sums 12 to 15 data bits, so the syndrome is a tree of four
levels of two-input XOR, and the new check bits another four.

A write stays a read-modify-write of one bit in two net cycles. The path from
the SRAM's read data through the syndrome, the correction, the bit change and
the new check bits to the SRAM's write data must fit one ``clk_net`` cycle
(2,353 ps, 2,278 ps after the uncertainty), where release 1.2 had only a
multiplexer. The plan's estimate is 1.6 ns with the wire from the farthest
bank. A read answers from a register after the correction, as before.

The ring master's node stays on ``clk_core`` and answers node 8. It decodes the
memory registers, holds a write for two ``clk_core`` cycles, so that exactly one
``clk_net`` edge takes it, and reads the registers' ``clk_net`` flops in the same
synchronous family without a synchronizer. The registers therefore see every
error at the net rate, and a core reset clears them with the memories (X2).

Budgets
~~~~~~~

Every target of release 1.2 holds at 850 MHz. The limits hold both die areas
to release 1.2's. The specification gives no power for the new SRAM, so the
plan takes the line through its two figures, 2.5 mW at 16 Kbit and 4 mW at
32 Kbit, at the macro's 78 Kbit: 2.5 + (78 − 16) × 1.5 / 16 = 8.3 mW a macro,
for power and for the IR drop estimate. The top's SRAM figure goes from 10 to
33.2 mW. Power is taken over the sustained part of the workload run
(``workload_start_ns`` to ``workload_end_ns``), as for the six-processor
derivative.

Floorplan
~~~~~~~~~

.. figure:: figures/dm/cluster_units.png
   :width: 450
   :alt: Routed deep-memory cluster with the band's cells colored by unit

   The routed cluster of cluster-32 (``make GRADE=dm cluster-picture``), colored as release 1.2's: ``u_xbar``
   green, ``u_emem`` yellow with its four SRAMs blue, ``u_west_gearbox`` cyan, ``u_east_gearbox`` magenta,
   ``u_ring_master`` red.

The tile is release 1.2's layout under the new name (``flow/dm/tile`` takes release 1.2's scripts and settings),
and its abstract equals release 1.2's in outline and pins (``make GRADE=dm tile-pins-equal``). The cluster keeps
release 1.2's outline, tile rows and band, and takes its pins from release 1.2's table
(``flow/1ghz/cluster/pins.tsv``) where they stand, so that ``make GRADE=dm cluster-pins-equal`` finds every pin
equal to release 1.2's final layout.

A ``fakeram7_2048x39`` is 20.33 x 166.6 um with its 92 pins on the west edge on M4, and it blocks M1 to M4. Placed
on M4 tracks at y = 134.496 um in the 179.55 um band, each SRAM leaves strips of 4.25 um below and 4.70 um above
its halos. The banks stand in facing pairs under the channels between tile columns 0 and 1 and between columns 2
and 3 (``DM_SRAM_PAIRS``), each pair's pin edges on a 20 um channel. Each pin edge keeps 0.3 um from the M5
straps, whose vias to the SRAM's M4 supply straps would otherwise stand within spacing of its pins, as they did in
release 1.2's tile. The middle of the band keeps the crossbar, with the arbiter, the check circuit and the bank
multiplexer beside it, and the gearboxes keep the ends. Their regions end at the outer SRAMs' halos and take the
logic that only the gearbox's registers feed or read, which otherwise stood at the SRAM's far side, towards the
crossbar, and crossed it on M6 (cluster-28 and cluster-29). The grid reaches every SRAM's M4 supply straps from
the M5 straps over it.

.. list-table:: Cluster floorplan trials on the derivative's RTL, SS
   :header-rows: 1

   * - Run
     - Arrangement
     - Placed slack (ps)
     - Overflow
     - M6 over the fullest SRAM
     - Check circuit (ps)
   * - cluster-32
     - facing pairs under column boundaries 0/1 and 2/3 (taken)
     - +87.2
     - 0
     - 32%
     - +727.9
   * - cluster-33
     - four SRAMs at the band's middle
     - +90.6
     - 0
     - 33%
     - +691.2
   * - cluster-34
     - cluster-32 with the inner banks facing the middle
     - +94.0
     - 0
     - 32%
     - +763.5

All three fit the outline. The four SRAMs at the middle split the crossbar and fill the strips over the middle
banks, and turning the inner banks gains nothing on M6, so the plan's arrangement is kept. The check circuit's
path from a bank's read data to the farthest bank's write data takes 1.24 ns with its wire, against the estimate
of 1.6 ns. The routed top has 24,209 cells (890 spares), the static drop estimate is 1.17% with 8.3 mW a SRAM, and
the flat cluster keeps +64.4 ps of setup at SS (cluster-32).

Test
----

Scan chains are built per clock domain as seen in ``shift``. One chain takes
every ``clk_core`` register, including those on ``clk_net`` and ``clk_link``
in ``func``, and another takes every ``clk_ring`` register. No chain changes
clock, so no lockup latch is needed. Flops are swapped to scan flops after the
floorplan and stitched by location after a first global placement. No chain
ends on the first stage of a synchronizer.

The ``div_clear`` registers and the divider counters stay off the chains.
During shift they keep loading the clear, so all ten dividers restart together
when ``test_mode`` falls. Otherwise a flush could leave two dividers one
``clk_core`` cycle apart until the next core reset.

The cluster threads each tile chain through all eight tiles in index order,
``u_tile_0`` to ``u_tile_7``, as the RTL connects them, and the top's own
flops follow ``u_tile_7`` to the scan output, so every tile pin keeps its RTL
connection (cluster-07). The cluster therefore has two scan
inputs and two scan outputs. Shift runs at 200 MHz.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chain
     - Tile (tile-13)
     - Top, behind ``u_tile_7`` (cluster-13)
     - Cluster
   * - 0, ``clk_core``
     - 1,946
     - 4,575
     - 20,143
   * - 1, ``clk_ring``
     - 74
     - 77
     - 669

The spare flops are in these counts: 36 and 4 in the tile, 120 and 4 in the top.
``make scan-shift`` shifts every chain at both levels and traces it (tile-13,
cluster-13).

Verification
------------

The specification and a SystemVerilog reference model come first. The
self-checking cluster testbench is written from the specification,
independently of the RTL, and it tests the tile where it stands in the
cluster. You select a run with ``+test=NAME``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Case
   * - ``workload``
     - sustained program on all eight tiles with cut nets scheduled 14 cycles
       after evaluation, which gives the activity for power and prints
       ``FIGURE design_cycle_clocks`` (must be 256)
   * - ``latency``
     - sends from both net phases and a step with four destinations, and
       prints ``FIGURE cut_net_clocks`` (at most 14)
   * - ``reset_core``, ``reset_link``, ``reset_ring``
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends
   * - ``memory``
     - memory requests that meet on one bit and on one word
   * - ``credits``
     - credits withheld on the west and east ports, and inputs sent as fast
       as the credits allow
   * - ``backpressure``
     - two tiles streaming to one
   * - ``token_waits``
     - a token wait at each position of a step pair, at step 255 and at
       step 0
   * - ``slow_stop``
     - one tile slowed by memory contention and one stopped over the ring
       while the others run
   * - ``ring``
     - ring access to every register, with ``clk_ring`` at its own period
   * - ``regmap``
     - every register of the register map in every tile and in the top,
       read at reset and after a pattern and its complement are written

Several runs go on after their main test with a second program, so that the
twelve runs that sign-off allows cover every case. ``slow_stop`` also runs a
neighbor cluster on the west and then on the east link that keeps to the
cluster's cycle markers while tile 0 is stopped (R19). ``token_waits`` also
runs late sends on and off the cluster with one tile a design cycle ahead and
a memory word written in the next design cycle (R20, R23), and a sweep of
every receive slot of every tile. ``reset_core`` and ``reset_link`` let the
link partners leave reset early and late (R21), ``backpressure`` fills the
send and request queues in two steps in a row (R24), and ``credits`` ends with
memory corner cases. Each of these can also be run alone by its own name.

Every run passes at RTL and, in sign-off's gate-level simulation, on the
synthesized and final netlists from random starts (signoff-02). The workload
prints ``FIGURE design_cycle_clocks 256`` and the latency run
``FIGURE cut_net_clocks 12``. The bench catches 29 of 30 mutants in the tile's
modules and 27 of 30 in the cluster, against a bar of 26.

The project's own checks add the rest:

.. list-table:: Own checks
   :header-rows: 1

   * - Target
     - Check
   * - ``make scan-shift``
     - scan shift simulation through every chain of the routed tile and
       cluster
   * - ``make divider-phase``
     - all ten dividers first pass a pulse on the same ``clk_core`` edge
       after reset and after scan shift, at RTL and on the routed netlists
   * - ``make reset-x``
     - four-state reset simulation of the cluster, in which no control output
       is unknown after its deadline
   * - ``make check-tile``
     - the placed tile against its floorplan and scan targets
   * - ``make cluster-flat-timing``
     - flat timing across the hierarchy in both modes and at both corners,
       with a slack table per clock pair
   * - ``make cluster-clock-checks``
     - insertion, skew, SLVT share and utilization of the flat cluster
   * - ``make waited``
     - a unit bench of the 1.2 register block: ``WAITED`` set and cleared
       in the same cycle reads 1, beside bits 0 and 1
   * - ``make survivors``
     - proofs that three mutants which survive the bench are equivalent to
       the original under the conditions the design holds

``make waited-fault`` runs the unit bench on a register block in which the
clear wins, and ``make survivors`` runs a fault task with each proof; each
must fail. ``make scan-shift-fault``, ``make divider-phase-fault``,
``make reset-x-fault`` and ``make check-tile-fault`` run the first four on a
damaged copy, which each must fail. Both levels are also timed at the slow and
fast corners by sign-off. Each finding of the design review names the run or
check that covers it in *Design review*.

The register map of *Yampah-LEC interface* is exported by ``make regmap`` to
``build/handoff/register_map.json`` and ``register_map.csv``, and
``make regmap-fault`` gives the export two bad tables (a missing column and a
reset value that is not a number), which it must refuse.

The ``regmap`` run keeps the effects of its writes harmless. It clears the
instruction memories of the stopped tiles, empties ``BARRIER_MASK`` and then
starts every tile on the cleared program, so that no tile waits at the barrier
and no net or cycle marker leaves the cluster. While the tiles run it writes
``INSTR_ADDR`` with memory 3, which does not exist, so the write is refused and
sets ``LOAD_BUSY`` and could change no word even if it were taken. It then
stops the tiles, checks their ``STATUS`` against the model running the cleared
program, clears ``LOAD_BUSY`` and gives ``BARRIER_MASK`` its reset value back.
The ``EAST_LOST`` bit is set and cleared by ``reset_link``, and ``OVERRUN`` is
only read, because neither can be set from the ring alone.
