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
``lec_tile``. It may be 2, 4 or 6, and 4 is planned. A tile has
``PROCESSORS/2`` instruction SRAMs and ``4*PROCESSORS`` window read ports.
After the first synthesis you keep the value that brings the tile nearest
22,000 cells, and the floorplan follows it. Every figure below is for four
processors.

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
     - divide by 2 with divider clear and bypass mux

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
     - crossbar and link dividers, bypass muxes, reset synchronizers and the
       divider clear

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
     - divide by 2, one divider in each tile and one at the crossbar
     - tile flit logic, crossbar, emulated memories
   * - ``clk_link``
     - 4706
     - 141.2
     - divide by 4 at the cluster top
     - east gearbox, link side
   * - ``clk_link_out``
     - 4706
     - 141.2
     - generated clock on the output port of that name
     - the link PCS, outside the cluster
   * - ``clk_ring``
     - 10000
     - 300
     - cluster port, from the board controller
     - ring master and the ring node of each tile

Setup uncertainty is 3% of each clock's period, and hold uncertainty is 8 ps
for every clock.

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
must toggle on the same ``clk_core`` edge. Each has a synchronous clear,
``div_clear``. The cluster top drives it from one register as a pulse of a few
``clk_core`` cycles at the start of every core reset, and holds it while
``test_mode`` is 1. On its way to every divider, in a tile or at the top, the
clear passes exactly one more ``clk_core`` register, so all ten leave the clear
in the same cycle. The divide-by-4 counter counts in Gray code, so its rising
edges fall on those of a divide-by-2 cleared in the same cycle. Logic that
needs the net phase inside ``clk_core`` takes it from a register cleared by the
same registered ``div_clear``, so the phase is exactly in step with
``clk_net``.

Each divider output feeds one input of a clock mux behind a wrapper. The other
input is ``clk_core`` through a delay matched to the divider's clock-to-output,
so the divided trees stay balanced when the mux selects ``clk_core``. The
generated clock is defined on the mux output, not on the divider register.
Each divider is clocked from its level's clock root, ahead of the first tree
buffer, so the divided tree starts early enough to be balanced against the
``clk_core`` tree.

Modes
~~~~~

The functional mode is ``func``, with every clock running as in the table. In
the scan shift mode ``shift``, ``test_mode`` is 1, every divider is bypassed,
and ``clk_core`` and ``clk_ring`` run at 5 ns. ``clk_net`` and ``clk_link`` are
not defined in ``shift``, because their registers are clocked by ``clk_core``
through the bypass. ``test_mode`` and ``scan_en`` change only while the clocks
are stopped, so they are constant in each mode and the constraints set them by
case analysis.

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
same window. Cut nets lost in a link reset set a sticky error bit that the ring
reads.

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
computed one stage early from registered occupancy. During a stall the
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
tile starts design cycle d+2 only when every tile has started d+1. Tiles in
step never wait at the barrier, because the check settles more than 200 cycles
before the next wrap.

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
arbiter. The west gearbox pairs 16-bit halves on ``clk_core`` into flits, and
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

Clock insertion and skew
------------------------

Insertion delay from the cluster's ``clk_core`` pin to any register is at most
710 ps at SS. It is shared out as 300 ps in the cluster tree to a tile's clock
pin and 340 ps inside the tile, divider and bypass mux included, with 70 ps
kept as margin. The cluster tree covers about 357 um from the west clock entry
to the farthest tile clock pin, and LVT clock buffers are allowed on it.

Skew is at most 100 ps within each clock across the whole cluster, tile
registers included. The same limit holds between ``clk_core`` registers and
``clk_net`` or ``clk_link`` registers at each crossing, in both modes. In
``shift`` the bypass mux drops the divider's clock-to-output (82 to 96 ps at
SS), and the matched delay on the mux's ``clk_core`` input restores it.
Insertion, skew, utilization and the SLVT share are measured on the flat
cluster by the project's target measurement script.

Size
----

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top, own logic
     - Cluster
   * - standard cells
     - 22,000
     - 15,000
     - 8 x 22,000 + 15,000 = 191,000
   * - scan flops
     - about 1,600
     -
     -
   * - standard-cell area (um2)
     - about 2,400
     - about 1,600
     - about 20,800
   * - SRAM macros
     - 2 of 256x128
     - 4 of 256x64
     - 20

The top's area is the plan's estimate at the tile's average cell size. Both
levels are synthesized at full size from the first run.

Power and IR drop
-----------------

Each ``fakeram_256x128`` is taken at 4 mW and each ``fakeram_256x64`` at
2.5 mW. At the typical corner the plan estimates a tile at 30 mW (8 mW of it
in the SRAMs) and the cluster at 260 mW. That leaves about 20 mW for the top,
10 mW of it in its SRAMs. The workload run gives the activity from
which the power is measured later.

Static IR drop is limited to 3% per rail. The drop inside a tile adds to the
drop in the cluster grid that feeds it, so the limit is shared out between the
levels. The tile may drop 1.2%, measured from its M6 supply pins, and the
cluster top 1.8%, measured from its M7 supply pins. The top's share is larger because its grid carries the current of all eight
tiles over longer straps. The cluster's analysis feeds its M7 straps at points
that model the chip grid above, never at every point of every strap.

Floorplan
---------

Utilization here is the synthesized standard-cell area, scan flops included,
over the core area less the macros and their halos.

Tile
~~~~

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

Test
----

Scan chains are built per clock domain as seen in ``shift``. One chain takes
every ``clk_core`` register, including those on ``clk_net`` and ``clk_link``
in ``func``, and another takes every ``clk_ring`` register. No chain changes
clock, so no lockup latch is needed. Flops are swapped to scan flops after the
floorplan and stitched by location after a first global placement. No chain
ends on the first stage of a synchronizer.

The ``div_clear`` registers and the ten divider flops stay off the chains.
During shift they keep loading the clear, so all ten dividers restart together
when ``test_mode`` falls. Otherwise a flush could leave two dividers one
``clk_core`` cycle apart until the next core reset.

The cluster threads each tile chain through all eight tiles in floorplan
order, ``u_tile_0`` to ``u_tile_3`` along the north row and then ``u_tile_7``
to ``u_tile_4`` back along the south row. The cluster therefore has two scan
inputs and two scan outputs. Shift runs at 200 MHz.

Verification
------------

The specification and a SystemVerilog reference model come first. The
self-checking cluster testbench is written from the specification by someone
other than the RTL's author, and it tests the tile where it stands in the
cluster.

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
   * - ``mem_collide``
     - memory requests that meet on one address
   * - ``credit_west``, ``credit_east``
     - credit exhaustion on the west and east ports
   * - ``backpressure``
     - two tiles streaming to one
   * - ``token_waits``
     - a token wait at each position of a step pair and at step 255
   * - ``slow_tile``
     - one tile slowed by memory contention and one stopped over the ring
       while the others run
   * - ``ring_access``
     - ring access to every register

The project's own scripts add the rest:

* the divider-phase simulation (``tests/divider_phase``), after reset and
  after scan shift,
* the four-state reset simulation (``tests/reset_x``), in which no control
  output is unknown after reset,
* the scan shift simulation through every chain,
* the flat timing script across the hierarchy, with a slack table per clock
  pair at each level,
* the target measurement script for insertion, skew, utilization and the SLVT
  share.

The placed tile is also checked for congestion and per-region utilization,
and both levels are timed at the slow and fast corners. Each finding of the
design review names the run that covers it in *Design review*.
