Yampah-LEC interface
====================

Yampah-LEC is one logic-evaluation cluster of a processor-based emulation ASIC.
Eight tiles (``lec_tile``) each step through a program of 256 instructions per
design cycle and evaluate four-input functions on a window of 256 net values.
The cluster top (``lec_cluster``) carries cut nets between the tiles and to the
neighboring clusters, holds the emulated design's memories, and gives a board
controller access to every register over a serial ring.

This document gives what you can see at the ports and registers of both levels,
and it is written to be verified from. Every figure that a test needs is given
here once.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - 850 MHz grade
     - 1 GHz grade
     - Source
   * - ``clk_core``
     - 850 MHz (1.1765 ns)
     - 1 GHz (1.0 ns)
     - port, chip PLL
   * - ``clk_net``
     - 425 MHz
     - 500 MHz
     - ``clk_core`` divided by 2, one divider in each tile and one at the crossbar
   * - ``clk_link``
     - 212.5 MHz
     - 250 MHz
     - ``clk_core`` divided by 4 at the cluster top, forwarded on ``clk_link_out``
   * - ``clk_ring``
     - 100 MHz
     - 100 MHz
     - port, board controller, asynchronous to the others

Each divider passes one high phase of ``clk_core`` in every two (``clk_net``)
or four (``clk_link``) cycles, so ``clk_net`` is high for 25% of its period and
``clk_link`` and ``clk_link_out`` for 12.5%, about 590 ps in the 850 MHz grade
and 500 ps in the 1 GHz grade.

The two speed grades have the same function, register map and ports, and the
same behaviour counted in clock cycles at every port. Everything in this
document that is given in cycles holds for both, and a time in nanoseconds
belongs to the 850 MHz grade unless the grade is named.

``clk_core``, ``clk_net`` and ``clk_link`` form one synchronous family. Every
rising edge of ``clk_link`` falls on a rising edge of ``clk_net``, and every
rising edge of ``clk_net`` falls on a rising edge of ``clk_core``. The ten
dividers are cleared together, so after every core reset and after every scan
shift they all rise on the same ``clk_core`` edge. ``clk_ring`` may run at any
frequency up to half that of ``clk_core``.

The core edges on which ``clk_net`` also rises are called net edges. Every
flit-rate port of the tile (``net_*`` and ``mem_*``) changes only on net edges
and is sampled only on net edges.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all four, dividers running
   * - ``shift``
     - 1
     - 1
     - ``clk_core`` and ``clk_ring`` at 200 MHz; the clock gate of every
       divider is held open, so the ``clk_net`` and ``clk_link`` registers are
       clocked by ``clk_core``

``test_mode`` and ``scan_en`` change only while the clocks are stopped. While
``test_mode`` is 1 the divider clear is held, so the dividers restart in phase
and all rise first on the third ``clk_core`` edge after ``test_mode`` falls.
Scan shift writes the instruction memories and the emulated memories, so load
the programs again after it and treat the emulated memories as unknown.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock
   * - ``clk_link_out``
     - out
     - 1
     -
     - forwarded ``clk_link``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core and network reset, low active
   * - ``rst_link_n``
     - in
     - 1
     - asynchronous
     - east link reset, low active
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - ring reset, low active
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - ``clk_core`` (bit 0), ``clk_ring`` (bit 1)
     - scan chains
   * - ``west_in_data``, ``west_in_valid``
     - in
     - 16, 1
     - ``clk_core``
     - half-flits from the west neighbor
   * - ``west_in_credit``
     - out
     - 1
     - ``clk_core``
     - credit to the west neighbor
   * - ``west_out_data``, ``west_out_valid``
     - out
     - 16, 1
     - ``clk_core``
     - half-flits to the west neighbor
   * - ``west_out_credit``
     - in
     - 1
     - ``clk_core``
     - credit from the west neighbor
   * - ``east_in_data``, ``east_in_valid``
     - in
     - 64, 1
     - ``clk_link``
     - words from the link
   * - ``east_in_credit``
     - out
     - 1
     - ``clk_link``
     - credit to the link
   * - ``east_out_data``, ``east_out_valid``
     - out
     - 64, 1
     - ``clk_link``
     - words to the link
   * - ``east_out_credit``
     - in
     - 1
     - ``clk_link``
     - credit from the link
   * - ``ring_in``, ``ring_out``
     - in, out
     - 1
     - ``clk_ring``
     - serial ring

All data ports launch on a rising edge of their clock and are sampled on a
rising edge. The east port's clock at the boundary is ``clk_link_out``.

Tile ports
----------

The cluster connects the tiles. They are listed because a tile is hardened on
its own.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``, ``clk_ring``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - registered core reset from the top, low active
   * - ``rst_ring_n``
     - in
     - 1
     - ``clk_ring``
     - registered ring reset from the top, low active
   * - ``div_clear``
     - in
     - 1
     - ``clk_core``
     - registered divider clear from the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - ``clk_core`` (bit 0), ``clk_ring`` (bit 1)
     - scan chains
   * - ``tile_id``
     - in
     - 3
     - static
     - tile number, tied at the cluster
   * - ``cycle_parity``
     - out
     - 1
     - ``clk_core``
     - parity of the tile's design cycle
   * - ``cycle_go``
     - in
     - 1
     - ``clk_core``
     - the tile may start its next design cycle
   * - ``net_tx_data``, ``net_tx_valid``
     - out
     - 32, 1
     - ``clk_core``, net edges
     - flits to the crossbar
   * - ``net_tx_ready``
     - in
     - 1
     - ``clk_core``, net edges
     - crossbar input can take flits
   * - ``net_rx_data``, ``net_rx_valid``
     - in
     - 32, 1
     - ``clk_core``, net edges
     - flits from the crossbar
   * - ``net_rx_ready``
     - out
     - 1
     - ``clk_core``, net edges
     - tile can take flits
   * - ``mem_req_data``, ``mem_req_valid``
     - out
     - 32, 1
     - ``clk_core``, net edges
     - requests to the emulated memories
   * - ``mem_req_ready``
     - in
     - 1
     - ``clk_core``, net edges
     - memory request buffer can take requests
   * - ``mem_rsp_data``, ``mem_rsp_valid``
     - in
     - 32, 1
     - ``clk_core``, net edges
     - read responses
   * - ``mem_rsp_ready``
     - out
     - 1
     - ``clk_core``, net edges
     - tile can take responses
   * - ``ring_in``, ``ring_out``
     - in, out
     - 1
     - ``clk_ring``
     - serial ring

Every tile port is launched or captured by a ``clk_core`` or ``clk_ring``
register at the tile boundary.

Valid and ready
---------------

A transfer takes place on a net edge at which both valid and ready are
sampled high, except that every receiver facing a registered boundary
(crossbar inputs, memory request buffers, tile receive ports) takes every
valid flit that arrives up to two net cycles after it lowers ready. Ready is
therefore an almost-full signal with a skid of two entries. A sender stops
sending within two net cycles of ready falling, and the receiver takes what
arrives in that time. Ready is low while the logic behind the port is in
reset.

Tile program
------------

A tile has ``PROCESSORS`` processors (4 in this cluster; 2, 4 or 6 are legal)
and ``PROCESSORS/2`` instruction memories of 256 words by 128 bits. Word
``s`` of memory ``k`` holds step ``s`` of processor ``2k`` in bits 63 to 0 and
of processor ``2k+1`` in bits 127 to 64. Each processor's 64 bits are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``table``
     - truth table; the result is ``table[{v3, v2, v1, v0}]``
   * - 23:16
     - ``op0``
     - window address of operand ``v0``
   * - 31:24
     - ``op1``
     - window address of operand ``v1``
   * - 39:32
     - ``op2``
     - window address of operand ``v2``
   * - 47:40
     - ``op3``
     - window address of operand ``v3``
   * - 51:48
     - ``sel``
     - send selector
   * - 55:52
     - ``dest``
     - send destination code
   * - 62:56
     - ``slot``
     - receive slot that the step awaits
   * - 63
     - ``await``
     - 1: the step waits for the token of ``slot``

A design cycle is steps 0 to 255 in order. Step 255 is followed by step 0 of
the next design cycle at no cost. With no token wait, no full queue and no
barrier wait, a tile executes one step every ``clk_core`` cycle, so a design
cycle takes exactly 256 ``clk_core`` cycles.

Window
------

The window has 256 addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - 0 to 127
     - local results: processor ``p`` writes its result of step ``s`` to
       address ``(s * PROCESSORS + p) mod 128``
   * - 128 to 255
     - receive slot ``r = address - 128``, copy of the tile's current
       design-cycle parity

A result written by step ``n`` is read by step ``n + 1`` and later steps, until
it is overwritten ``128 / PROCESSORS`` steps later (32 steps with four
processors). Reads in one step see the window as it was before that step's
writes.

Each receive slot has two copies, one for each design-cycle parity, and each
copy has a token. A received net or memory response writes the copy of the
parity that it carries and sets that copy's token. A processor reads the copy
of the parity of the design cycle that its step belongs to. If a write meets a
copy whose token is already set, the value is written and the tile's
``OVERRUN`` error bit is set.

The window values and all tokens are 0 after a core reset.

Token waits
-----------

A step with ``await`` set in any processor's field is not executed until the
token of each awaited slot (in the copy of the step's parity) is set. The
tokens that a step awaited are cleared when the step executes. A token set
by a write on net edge ``e`` can release a step that executes in the second
``clk_core`` cycle after ``e`` at the earliest. While a step waits, nothing of
it takes effect: no window write, no send, no memory request, no token clear.

A step also waits while its sends do not fit the free entries of the send
queue (8 nets), or its memory requests do not fit the free entries of the
memory request queue (4 requests). The free entries are counted after the
entries of the step that executes in the same cycle, so two steps in a row can
never overfill a queue. A stalled step never loses a send.

The tile sets its ``WAITED`` error bit in every ``clk_core`` cycle in which it
holds a step because an awaited token is missing, whether the value comes from
a tile, a memory or a link, and also when the first step after a start waits
for a token. A step held only for a full send queue, a full memory request
queue or the barrier does not set it, and a stopped tile never sets it. A step
whose token is missing while a queue is also full does set it, because the
token is still missing.

Sends
-----

Each processor's ``dest`` code decides what is done with its result when the
step executes:

.. list-table::
   :header-rows: 1

   * - ``dest``
     - Action
   * - 0 to 7
     - send the result to tile ``dest`` of this cluster
   * - 8
     - send the result west; it arrives at tile ``tile_id`` of the west
       neighbor
   * - 9
     - send the result east; it arrives at tile ``tile_id`` of the far cluster
   * - 10
     - write the result into bit ``sel`` of the memory request register
   * - 11
     - write the result into bit ``16 + sel`` of the memory request register
   * - 12
     - if the result is 1, issue a memory request from the memory request
       register
   * - 13, 14
     - reserved, no action
   * - 15
     - no action

If processors of one step write the same bit of the memory request register,
the highest-numbered one's result is kept.

A net sent with ``dest`` 0 to 9 goes to receive slot ``{sel, tile_id}`` (slot
``sel * 8 + tile_id``) of the destination tile, with the parity of the step's
design cycle. A tile may send to itself. The nets of one step enter the send
queue in processor order, and the queue keeps their order.

Steps 242 to 255 are the late steps of a design cycle. A cut net needs 14
``clk_core`` cycles to reach its user, so a net sent by a late step can only be
used in the next design cycle. A net sent by a late step therefore carries the
parity of the next design cycle and fills the copy that the next design cycle
reads, and so does the response to a memory read issued by a late step. A late
step that sends a net (``dest`` 0 to 9) also waits while ``cycle_go`` is low,
that is, until every tile and neighbor enabled in ``BARRIER_MASK`` has started
the sender's design cycle. Without that wait a tile one design cycle ahead could
fill a copy that a slower tile still reads.

Memory requests from one step enter the memory request queue in processor
order. A request uses the memory request register as it was before the step,
so bits written by the same step take effect from the next step on.

Flits
-----

Net flit, 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - destination port: 0 to 7 tile, 8 west, 9 east, 14 cycle marker, 15
       empty
   * - 27
     - design-cycle parity
   * - 26:18
     - net 2: valid (26), slot (25:19), value (18)
   * - 17:9
     - net 1: valid (17), slot (16:10), value (9)
   * - 8:0
     - net 0: valid (8), slot (7:1), value (0)

Net 0 is valid in every flit that is not empty. The tile sends one flit per net
cycle at most. It forms the flit from the net at the head of the send queue and
up to two more nets that follow it directly in the queue and have the same
destination and parity. The nets fill net 0, net 1 and net 2 in queue order,
and a receiver takes each net whose valid bit is set. A flit from a tile never
has destination 14 or 15.

A cycle marker (destination 14) travels only on the west and east links. Bit 27
holds the parity of the design cycle that every tile of the sending cluster
enabled in its ``BARRIER_MASK`` has started. On the east link bit 26 holds bit
1 of that design cycle's count, so that bits 26 and 27 give the count modulo 4,
and bits 25:0 are 0; on the west link bits 26:0 are 0. A marker takes a credit
like any flit, but it never enters the crossbar.

Memory request, 32 bits, formed from the memory request register ``M``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - write (``M[31]``)
   * - 30
     - write data (``M[30]``)
   * - 29:28
     - memory bank (``M[29:28]``)
   * - 27:20
     - word (``M[27:20]``)
   * - 19:14
     - bit within the 64-bit word (``M[19:14]``)
   * - 13
     - parity for the read response: the issuing step's design cycle, or the
       next design cycle for a late step
   * - 12:6
     - receive slot for the read response (``M[12:6]``)
   * - 5
     - 0, or 1 in a cycle marker
   * - 4:0
     - 0

When a tile executes step 0 of a design cycle other than its first after a
core reset, it queues a cycle marker into its memory requests, behind every
request of the previous design cycle and ahead of those of step 0. A marker
has bit 5 set, bit 13 holding the parity of the design cycle that starts, and
every other bit 0. It has no response. While the previous marker has not yet
left the tile, step 0 of a new design cycle waits.

Memory response, 32 bits: bit 0 is the value read, bits 7:1 the receive slot,
bit 8 the parity, and bits 31:9 are 0. A response writes its receive slot and
sets the token, like a received net. A write has no response.

Crossbar
--------

The crossbar has ten ports: tiles 0 to 7, west (8) and east (9). Each input
has a buffer of four flits and each output a round-robin arbiter over the
inputs. An input offers only the flit at the head of its buffer. One flit
leaves each output per net cycle. Flits from one input to one output keep
their order. Flits that meet at an output are sent in round-robin order, and
you must not rely on their relative order.

Emulated memories
-----------------

Four memories of 256 words by 64 bits hold the emulated design's memories.
They are shared by the eight tiles through one round-robin arbiter, which
grants one request per net cycle at most. A write is a read-modify-write of
one bit and takes the memory for two net cycles.

Requests from one tile are performed in the order issued, so a read after a
write of the same bit from the same tile returns the written value. Requests
from different tiles that meet on one bit in one design cycle are performed in
round-robin order, and their order is free: the compiler must not place a
write and another tile's access to the same word in one design cycle. The
memories are not cleared by reset, and a read of a bit never written returns
an unknown value.

The memories perform design cycles in order, however far the tiles have
drifted apart: every request of design cycle ``d`` from every tile enabled in
``BARRIER_MASK`` is performed before any request of design cycle ``d + 1``. The
arbiter keeps a cycle parity for the memories and the parity of the last cycle
marker taken from each tile. A marker at the head of a tile's buffer is taken at
once, outside the round-robin, and the tile's later requests then wait until
every enabled tile has passed its marker of the same design cycle. The
memories' parity then flips, and every tile is served again. A tile left out of
``BARRIER_MASK`` is never held and holds no other tile back. Change
``BARRIER_MASK`` only while every tile is stopped.

Design-cycle barrier
--------------------

Each tile drives ``cycle_parity``, the parity of the design cycle that it
started last. It is 0 after a core reset and takes the new parity when the
tile executes step 0. The barrier keeps one parity for the cluster and drives
``cycle_go`` low to each tile whose parity differs from it. It flips the
cluster parity when every tile and neighbor enabled in ``BARRIER_MASK`` has
flipped. A tile executes step 0 only while ``cycle_go`` is high, so the check
of step 0 always sees the barrier as the previous design cycle left it. So a
tile can start design cycle ``d + 2`` only when every enabled tile and
neighbor has started ``d + 1``. Tiles that keep in step never wait at the
barrier. A tile left out of ``BARRIER_MASK`` always sees ``cycle_go`` high and
holds no other tile back.

The neighbors take part through cycle markers on the west and east links. The
barrier also keeps a local count, whose bit 0 is the local parity, which rises
by one when every tile enabled in bits 7:0 of ``BARRIER_MASK`` has flipped,
whatever the neighbors do. With no bit of ``TILES`` set, the local count never
changes, so after a core reset it stays 0 and no marker is sent. Each link port
owes one marker for every rise of the local count and sends the markers in
order, each with its own parity and, on the east link, its own count, as soon
as the link has a free slot and a credit: the west port when no flit waits, the
east port as the second flit of a word (flit 1), behind an empty flit 0 when no
flit waits. With the neighbor enabled at both ends of the link, a port owes at
most two markers. A marker counts as one flit queued on its link, so once per
design cycle it can delay the cut net that reaches the port just after it by
one flit time (2 ``clk_core`` cycles on the west link, one ``clk_link`` word on
the east link), as the compiler rule on queued flits allows. The barrier counts
the markers received from the west and from the east ahead of the cluster
parity, up to two, and a neighbor with a marker counted counts as flipped when
bit 8 (west) or bit 9 (east) of ``BARRIER_MASK`` is set. A neighbor one or two
design cycles ahead therefore counts as flipped, and each flip of the cluster
parity uses one design cycle counted of each enabled neighbor. So
with both bits set, a tile of one cluster can start design cycle ``d + 2`` only
when every enabled tile of its neighbors has started ``d + 1``, and a tile
stopped over the ring holds its neighbors back as it holds its own cluster. A
reset of the east port's link takes any marker that it holds or that the link
holds in either direction. After it, the east port owes one marker, that of the
present local count, once the local count has risen since the core reset, and
none before. The east port keeps the count of the last marker received through
a link reset, and the barrier counts each east marker as the design cycles from
that count to its own: none for a marker sent again, and two for a marker that
follows one that the reset took. So a link reset neither loses a neighbor's
flip nor counts one that the neighbor did not make.

West port
---------

The west port carries flits as two 16-bit halves on ``clk_core``, the low half
first. ``*_valid`` is high in each cycle that carries a half. The halves of one
flit may be sent in consecutive cycles or apart.

Each direction counts credits in flits. The receiver has a buffer of four
flits, grants one credit per cycle in which its ``*_credit`` is high, and
grants one credit each time a flit leaves its buffer. A sender holds a credit
count, starts a flit only when it holds one, and spends it on the flit's first
half.

A flit received from the west is delivered to tile ``slot[2:0]`` of its net 0,
whatever its destination field says, unless it is a cycle marker. A flit sent
west keeps destination 8.

East port
---------

The east port carries 64-bit words on ``clk_link``, each holding two flits,
flit 0 in bits 31:0. A word's second flit is empty (destination 15) when only
one flit was ready, and a received empty flit is dropped. Credits count words,
the buffer holds four words, and credit pulses are one ``clk_link`` cycle
long. A flit received from the east is delivered to tile ``slot[2:0]`` of its
net 0, unless it is a cycle marker.

The port takes at most one word per ``clk_link`` cycle in each direction, so
the link carries up to two flits per ``clk_link`` cycle each way. A received
word's entry is freed, and its credit returned, once its flits have left for
the crossbar. An empty flit takes no net cycle, and a cycle marker takes one
net cycle without waiting for the crossbar.

A word arrives on the rising ``clk_link`` edge at which the port samples it
with ``east_in_valid`` high. Its credit returns on the rising edge at which the
partner samples the credit pulse, one cycle after the port launches the pulse.
When the crossbar takes every flit on the first net edge at which the port
offers it, the credit of a word of one flit (a marker counts as a flit) returns
exactly 2 ``clk_link`` cycles after the word arrives, and that of a word of two
flits exactly 3 cycles after it. A credit never returns earlier than that.
Credits return in the order of the words, at most one per cycle, so a credit
that falls due in the same cycle as the previous word's returns one cycle
later.

Resets
------

Each reset input is asserted asynchronously and synchronized at the cluster
top. It must be held low for at least four cycles of its clock, with that clock
running. A reset acts on the third rising edge of its clock after the pin
falls, and a core reset reaches the east port at the next ``clk_link`` edge.
Until then the cluster's ports work as before, and from the next edge of their
own clock the ports that the reset clears send nothing and grant no credit. At
power-up, ``rst_core_n`` must stay low until ``rst_ring_n`` has been low for
four ``clk_ring`` edges, because until then the ring logic of a tile may hold a
request from its power-up state.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Does not clear
   * - ``rst_core_n``
     - tiles (sequencer, window, tokens, queues, ports, tile registers),
       crossbar, memory arbiter, west port, the net side of the east port,
       the link side of the east port, barrier, cluster registers
     - instruction memories, emulated memories, ring logic
   * - ``rst_link_n``
     - the link side of the east port
     - everything else
   * - ``rst_ring_n``
     - ring master and the ring logic of every tile
     - everything else

A core reset stops every tile (``RUN`` is 0 after it) and loses every net in
flight. The dividers are cleared for four ``clk_core`` cycles after the
synchronized ``rst_core_n`` rises, not when it falls, so a power-up with
``rst_core_n`` low from the start clears them too, whatever state their
registers powered up in. After ``rst_core_n`` rises, the core reset ends within
32 ``clk_core`` cycles, at least 8 cycles after the clear. Every core port but
the west port accepts transfers from the first cycle after it ends.

A reset of a credit port's domain is a link reset. While in reset the port
discards every arriving word or half, returns no credit and sends nothing. On
release it holds no credit, and the west half-flit pairing restarts with a low
half. It then waits before it grants its full buffer depth, so that a partner
whose reset ends a little later does not lose the credits: the west port raises
``west_in_credit`` for four cycles from the 33rd ``clk_core`` cycle after its
reset ends, and the east port raises ``east_in_credit`` for four cycles from
the 9th ``clk_link`` cycle after its reset ends. Your partner must reset its
side of the link in the same window, so that the two ends' resets end within
16 ``clk_core`` cycles of each other on the west link and within 4
``clk_link`` cycles on the east link, and must wait as long before it grants
its own credits. A core reset is a link reset of the west port and of the east
port. A link reset (``rst_link_n`` alone) is a link reset of the east port
only. The east port then ends its reset within 6 ``clk_link`` cycles after
``rst_link_n`` rises. Flits that the crossbar holds for the east
stay in the crossbar during the link reset, and tiles whose sends back up
behind them wait. The crossbar keeps the flit in its east output register and
grants no other flit for the east, and the port takes that flit on its first
net edge out of reset. A link reset begins on the third ``clk_link`` edge after
``rst_link_n`` falls. If a word arrives while the east port is in a link reset,
or the port's own buffers held a word or flit when the link reset began, the
cluster's ``EAST_LOST`` error bit is set. A flit that the crossbar keeps is not
lost, so with the port's buffers empty when the reset begins, nothing is lost
and ``EAST_LOST`` stays 0.

A ring reset loses the frame in flight. The ring takes a frame whose start
bit arrives at the fourth rising ``clk_ring`` edge after ``rst_ring_n`` is high,
or later.

Ring
----

The ring is a serial line on ``clk_ring`` that runs from ``ring_in`` through
the ring master, then through tiles 0 to 7 in order, and back through
the ring master to ``ring_out``. The line is 0 when idle. A frame is 56 bits,
sent first bit first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - start, 1
   * - 1
     - 1 write, 0 read
   * - 5:2
     - node, least significant bit first
   * - 11:6
     - register, least significant bit first
   * - 21:12
     - gap, sent as 0
   * - 53:22
     - data, least significant bit first: the write data, or 0 in a read
   * - 54
     - busy, sent as 0
   * - 55
     - done, sent as 0

Each node passes the line on with a fixed delay, so frames leave ``ring_out``
in the order sent, 56 bits long, at most 40 ``clk_ring`` cycles after they
entered. The addressed node replaces the data of a read with the register's
value and sets either the busy or the done bit. A frame that leaves with both
bits 0 was answered by no node. A frame can follow the previous one's last bit
directly.

A node answers busy, and does nothing, when the logic behind it is in reset,
or when its previous access is still under way. A write answered done is
performed; a read answered done carries the register's value. In a broadcast
write every tile performs the write and each status bit is the OR of the
tiles' answers.

Registers
---------

A frame selects a register by its node and register fields. Tile ``i`` is
node ``i`` (its ``tile_id``), and the cluster top is node 8. A write to node
15 is a broadcast to every tile at once. The top takes no part in a
broadcast, and a read of node 15 or any access to nodes 9 to 14 is answered
by no node.

Every register is 32 bits on the ring. Width gives the low bits that a
register implements: the bits above it read 0 and are ignored when written,
and so are the bits inside it that no field names. Access is one of these:

* RW: a read returns what was written last.
* RO: a write is ignored.
* W1C: a bit written 1 is cleared, a bit written 0 is kept. A bit set by its
  event in the same cycle stays set.
* WO: a write takes effect, and a read returns 0.

Every register takes its reset value in a core reset, during which its node
answers busy. Instruction memories are not cleared by reset.

.. list-table:: Register map
   :header-rows: 1

   * - Node
     - Register
     - Name
     - Width
     - Access
     - Reset
     - Fields
     - Effect
   * - 0 to 7
     - 0
     - ``CONTROL``
     - 3
     - RW
     - 0
     - bit 0 ``RUN``, bit 1 ``CLEAR``, bit 2 ``ONCE``
     - ``RUN`` starts and stops the tile. ``CLEAR`` written 1 zeros the
       instruction memories, and it reads 1 until they are cleared. While
       ``ONCE`` is 1, ``RUN`` is cleared when the tile executes step 255.
   * - 0 to 7
     - 1
     - ``STATUS``
     - 32
     - RO
     - 0
     - bit 0 ``RUNNING``, bit 1 ``CLEARING``, bits 15:8 ``LAST_STEP``,
       bits 31:16 ``CYCLES``
     - ``RUNNING`` and ``CLEARING`` give the tile's state, ``LAST_STEP``
       the step of the last executed instruction, and ``CYCLES`` the design
       cycles completed since reset (it wraps).
   * - 0 to 7
     - 2
     - ``ERRORS``
     - 3
     - W1C
     - 0
     - bit 0 ``OVERRUN``, bit 1 ``LOAD_BUSY``, bit 2 ``WAITED``
     - ``OVERRUN`` is set when a received value meets a set token,
       ``LOAD_BUSY`` when a write of ``CONTROL`` or ``INSTR_ADDR`` is
       refused, and ``WAITED`` when the tile holds a step for a missing
       token.
   * - 0 to 7
     - 3
     - ``INSTR_ADDR``
     - 17
     - WO
     - 0
     - bits 7:0 ``WORD``, bits 9:8 ``MEMORY``, bit 16 ``READ``
     - A write starts an access to one instruction word.
   * - 0 to 7
     - 4 to 7
     - ``INSTR_DATA0`` to ``INSTR_DATA3``
     - 32
     - RW
     - 0
     - bits 31:0 ``DATA``
     - Bits 31:0 to 127:96 of the instruction word.
   * - 0 to 7
     - 8
     - ``TILE_INFO``
     - 16
     - RO
     - 0x1340 + node
     - bits 2:0 ``TILE``, bits 7:4 ``PROCESSORS``, bits 15:8 ``REVISION``
     - ``TILE`` is ``tile_id``, ``PROCESSORS`` the number of processors
       and ``REVISION`` the design revision.
   * - 0 to 7
     - 9 to 63
     - reserved
     - 0
     - RO
     - 0
     -
     - Reads 0, and a write is answered done and ignored.
   * - 8
     - 0
     - ``BARRIER_MASK``
     - 10
     - RW
     - 0x0FF
     - bits 7:0 ``TILES``, bit 8 ``WEST``, bit 9 ``EAST``
     - ``TILES`` bit ``i`` makes tile ``i`` take part in the barrier and in
       the memories' cycle order. ``WEST`` and ``EAST`` make the neighbor
       take part in the barrier.
   * - 8
     - 1
     - ``ERRORS``
     - 1
     - W1C
     - 0
     - bit 0 ``EAST_LOST``
     - Set when the east port loses a word or flit in a link reset.
   * - 8
     - 2
     - ``INFO``
     - 32
     - RO
     - 0x1EC0_1308
     - bits 7:0 ``TILES``, bits 15:8 ``REVISION``, bits 31:16 ``ID``
     - ``TILES`` is the number of tiles, ``REVISION`` the design revision
       and ``ID`` reads ``0x1EC0``.
   * - 8
     - 3 to 63
     - reserved
     - 0
     - RO
     - 0
     -
     - Reads 0, and a write is answered done and ignored.

``REVISION`` holds the major number of the design's release in its high four
bits and the minor number in its low four, so release 1.3 reads 0x13 in every
tile and in the top. A release 1.2 chip reads 0x12, and bit 2 of its tiles'
``CONTROL`` always reads 0. A release 1.1 chip reads 0x11, and bit 2 of its
tiles' ``ERRORS`` always reads 0. Each bit is set by a tie cell, which a metal-only
change can swap, and every release sets the field.

``REVISION`` names the function and register map that software programs, not
the speed. Both speed grades of release 1.3 read 0x13, and software must not
use the field to tell them apart. A chip tells its grade by its own part
number, which lies outside the cluster.

Writing ``RUN`` to 1 starts a stopped tile at step 0 of its next design
cycle. Writing it to 0 stops the tile after it executes step 255. A tile that
has executed step 255 and is held at step 0 stops there when ``RUN`` is written
0, without running the next design cycle. Until then ``RUNNING`` stays 1. A
write of 0x5 (``RUN`` and ``ONCE``) to a stopped tile runs exactly one design
cycle, whatever the speed of the ring, because ``RUN`` clears itself at its
step 255. ``ONCE`` stays 1 until ``CONTROL`` is written again.

Stop the tiles of the barrier together with a broadcast write. A tile that
stops one design cycle behind the others holds them back, because their late
sends wait for ``cycle_go`` and their memory requests wait for its cycle
marker, so they never reach step 255. After the broadcast, read each tile's
``STATUS``. While some tiles still run, or the stopped tiles' ``CYCLES``
differ, take the lowest ``CYCLES`` of the stopped tiles. Count each tile's
design cycles from its ``CYCLES`` when the tiles were started, since a tile that
ran alone before has a higher count. If no tile runs, or a
running tile's ``CYCLES`` is that high or higher, write ``CONTROL`` to 0x5 in
each stopped tile at the lowest count, so that it runs exactly one more design
cycle. A running tile whose ``CYCLES`` is lower is still completing a design
cycle of its own, so wait for it instead. Then read the tiles again. The tiles
of the barrier stop after the same design cycle, normally within two rounds.

Writing ``CLEAR`` to 1 while the tile is stopped writes zeros into every word
of every instruction memory, which takes 256 ``clk_core`` cycles. While the
tile runs, ``CLEAR`` is ignored and ``LOAD_BUSY`` is not set. A processor field
that is all zero sends nothing, although its ``dest`` is 0. It reads address 0
four times and writes the table's bit 0 (0) as its result, so a cleared memory
is a harmless program.

A write of ``INSTR_ADDR`` while the tile is stopped and not clearing writes
``INSTR_DATA0`` to ``INSTR_DATA3`` into word ``WORD`` of memory ``MEMORY``,
or, with ``READ`` set, reads the word into them. A ``MEMORY`` of
``PROCESSORS/2`` or more names no memory, and a write of it while the tile is
stopped does nothing. A write of ``INSTR_ADDR`` while the tile runs or clears does nothing and sets
``LOAD_BUSY``. Writing ``CLEAR`` or ``RUN`` to 1 while the tile is clearing
likewise does nothing and sets ``LOAD_BUSY``.

Change ``BARRIER_MASK`` only while every tile is stopped.

A tile that awaits a token that never comes waits until a core reset, or,
when it waits at step 0, until ``RUN`` is written 0.

``WAITED`` tells you, without counting cycles, that a design cycle of a tile
ran past 256 ``clk_core`` cycles because a value came later than the
schedule's figure (see Compiler rules). Tiles started by one broadcast write
do not start in the same cycle, so a tile can wait in its first design cycles
even with a correct schedule. Clear the bit once the tiles run in step, for
example with a broadcast write of 0x4 to ``ERRORS``, and read each tile's
``ERRORS`` later to learn which tiles waited.

Compiler rules
--------------

The hardware relies on the program to keep these rules. Breaking one gives
wrong values, an ``OVERRUN`` error or a tile that waits for ever.

* Each receive slot receives at most one net (or memory response) per design
  cycle, and a step of that design cycle awaits it before or at its first
  read.
* A cut net sent by a step is used at least 14 ``clk_core`` cycles later. That
  holds for one flit per tile per two steps. Each further flit queued ahead
  of it adds 2 cycles, and so does each flit from another tile or a link that
  the destination's crossbar output grants ahead of it. Schedule link inputs
  for a tile away from the steps at which its cut nets arrive.
* A memory read's response is used at least 17 ``clk_core`` cycles after the
  step that issues it. That holds while the arbiter grants no other request
  ahead of it. Each request granted ahead of it adds 2 cycles, or 4 for a write
  and 6 for a read from the same tile.
* A local result is read within ``128 / PROCESSORS`` steps after it is
  written.
* A write and any other tile's access to the same memory word are not placed
  in one design cycle.
* A net used in the same design cycle is sent by step 241 at the latest. A
  net used in the next design cycle is sent by a late step (242 to 255), and
  counts against that cycle's one net per receive slot. No late net arrives
  before the first design cycle after a core reset, so run that design cycle
  alone (``CONTROL`` written 0x5) with the awaits of late nets cleared, and
  load them before the next start.
* Neighbor clusters keep within one design cycle of each other. Setting bits 8
  and 9 of ``BARRIER_MASK`` on both ends of a link makes the barrier keep it.

Six-processor derivative
------------------------

The six-processor derivative (``lec_cluster_p6`` with tiles ``lec_tile_p6``)
is release 1.3 with ``PROCESSORS`` = 6 in every tile. Its ports, clocks,
modes, flits and register map are the ones given above, and every rule of this
document holds with ``PROCESSORS`` = 6, with the figures below.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Derivative
   * - Processors per tile
     - 4
     - 6
   * - Instruction memories, ``INSTR_ADDR.MEMORY``
     - 2, memories 0 and 1
     - 3, memories 0 to 2
   * - Local result of step ``s``, processor ``p``
     - address ``(s * 4 + p) mod 128``
     - address ``(s * 6 + p) mod 128``
   * - Lifetime of a local result
     - 32 steps
     - 21 steps (processors 0 to 3), 22 steps (processors 4 and 5)
   * - Send queue
     - 8 nets
     - 16 nets
   * - Memory request queue
     - 4 requests
     - 8 requests
   * - ``INFO.ID`` (reset value of ``INFO``)
     - 0x1EC0 (0x1EC0_1308)
     - 0x1EC6 (0x1EC6_1308)
   * - ``TILE_INFO.PROCESSORS`` (reset value of ``TILE_INFO``)
     - 4 (0x1340 + node)
     - 6 (0x1360 + node)

Word ``s`` of memory 2 holds step ``s`` of processors 4 and 5. A ``MEMORY``
of 3 names no memory.

Because 128 is not a multiple of 6, each local address is written in turn by
three processors of its own parity: even addresses by processors 0, 2 and 4,
odd addresses by processors 1, 3 and 5. A result that processor ``p`` (0 to 3)
writes in step ``n`` is overwritten by processor ``p + 2`` in step ``n + 21``,
and a result of processor 4 or 5 by processor ``p - 4`` in step ``n + 22``.
Every address therefore changes its writer after 21, 21 and 22 steps, in a
period of 64 steps, and this holds across the end of the design cycle because
``256 * 6`` is a multiple of 128. Under the compiler rule on local results, a
result of processors 0 to 3 must be read within 21 steps after it is written,
and a result of processor 4 or 5 within 22 steps. The sequencer decodes the local
writes of a step for pairs of processors (``GROUP`` = 2), because ``s * 6`` is
even but not always a multiple of 4.

The queue depths keep the rule that the free entries are counted after the
entries of the step that executes in the same cycle. Two steps of six sends in
a row always fit the send queue. A step of six memory requests fits the empty
memory request queue, but a second one directly behind it waits until four
requests have left. A flit still carries at most three nets and leaves once per
net cycle, so a step of six sends queues at least two flits, which the compiler
rule on queued flits counts.

``REVISION`` reads 0x13, as in release 1.3, because the function and register
map are release 1.3's. The derivative differs in its local addresses and in its
third instruction memory, so a program image for one part is wrong in the
other. A loader must choose its image by ``ID`` and ``REVISION`` together, and
it can check ``TILE_INFO.PROCESSORS`` of every tile against the image.

Deep-memory derivative
----------------------

The deep-memory derivative (``lec_cluster_dm`` with tiles ``lec_tile_dm``) is
release 1.3 with each emulated-memory bank on one SRAM of 2048 words by 39
bits. A word holds 32 data bits and 7 check bits of a single-error-correcting,
double-error-detecting code, so a bank holds 64 Kbit and the cluster 256 Kbit.
Its ports, clocks, modes, flits, tiles and instruction memories are the ones
given above, and every rule of this document holds except where this section
gives another.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Derivative
   * - Bank
     - 256 words of 64 bits
     - 2048 words of 32 data bits and 7 check bits
   * - Bit address within a bank
     - 14 bits
     - 16 bits
   * - Memory request bits 4:3
     - 0
     - address bits 15:14 (``M[4:3]``)
   * - Emulated memories after a core reset
     - as they were
     - cleared by a sweep
   * - ``INFO.ID`` (reset value of ``INFO``)
     - 0x1EC0 (0x1EC0_1308)
     - 0x1ED0 (0x1ED0_1308)

Addresses
~~~~~~~~~

A request names bank ``M[29:28]`` and a 16-bit bit address ``a``. Release
1.3's word field and bit field are read together as address bits 13:0, and
the memory request register bits 4 and 3 extend them:

.. list-table::
   :header-rows: 1

   * - Address bits
     - Request bits
     - Memory request register
   * - 15:14
     - 4:3
     - ``M[4:3]``
   * - 13:6
     - 27:20
     - ``M[27:20]``
   * - 5:0
     - 19:14
     - ``M[19:14]``

Word ``a[15:5]`` of the bank holds bit ``a[4:0]``, which is data bit
``a[4:0]`` of the code word. Request bits 2:0 are 0, and the other request
bits are release 1.3's. A program of release 1.3 that stays within the first
16 Kbit of each bank leaves ``M[4:3]`` at 0, their reset value, and reads and
writes the same bits as before. Such a program must not write ``M[4]`` or
``M[3]`` to 1. The compiler rule on a write and another tile's access to the
same memory word holds for the 32-bit word ``a[15:5]``.

Code
~~~~

A code word ``w`` is 39 bits: data bits ``d[31:0]`` in ``w[31:0]`` and check
bits ``c[6:0]`` in ``w[38:32]``. Each data bit ``d[i]`` is checked by three
check bits. For ``i`` in order, these are the 3-element subsets of check bits
0 to 6 in lexicographic order, the first 32 of the 35 (``d[0]``: 0, 1, 2;
``d[1]``: 0, 1, 3; and so on to ``d[31]``: 3, 4, 5). The check bits are:

.. list-table::
   :header-rows: 1

   * - Check bit
     - Exclusive OR of data bits
   * - ``c[0]``
     - 0 to 14
   * - ``c[1]``
     - 0 to 4, 15 to 24
   * - ``c[2]``
     - 0, 5 to 8, 15 to 18, 25 to 30
   * - ``c[3]``
     - 1, 5, 9 to 11, 15, 19 to 21, 25 to 27, 31
   * - ``c[4]``
     - 2, 6, 9, 12, 13, 16, 19, 22, 23, 25, 28, 29, 31
   * - ``c[5]``
     - 3, 7, 10, 12, 14, 17, 20, 22, 24, 26, 28, 30, 31
   * - ``c[6]``
     - 4, 8, 11, 13, 14, 18, 21, 23, 24, 27, 29, 30

The all-zero word is a code word. The syndrome ``s[6:0]`` of a read word is
its stored check bits XOR the check bits computed from its stored data bits:

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Meaning
     - Read returns
   * - 0
     - no error
     - the stored bit
   * - one bit set, bit ``j``
     - single error in ``c[j]``
     - the stored bit
   * - three bits set, equal to the column of ``d[i]``
     - single error in ``d[i]``
     - the stored bit, inverted when ``i`` is the bit read
   * - any other value
     - double error (two or more bits in error)
     - the stored bit

Every two-bit error gives a syndrome with an even number of bits set, so it is
never taken for a single error. The three odd syndromes that no column uses
(check bits 3, 4, 6; 3, 5, 6; 4, 5, 6) and syndromes of five or seven bits
come only from three or more errors, and count as double errors.

Reads and writes
~~~~~~~~~~~~~~~~

Every request reads its word and checks it. A read answers with data bit
``a[4:0]`` of the word, corrected for a single error. With a double error it
answers with the stored bit. A write stays a read-modify-write of one bit that
takes its bank for two net cycles. The word is read, checked and corrected,
bit ``a[4:0]`` is set to the write data, and the word is written back with new
check bits, so a write also repairs a single error anywhere in its word. A
write to a word with a double error writes nothing and leaves the word as it
was, so the error stays until the next sweep. Requests are granted, ordered
and answered as in release 1.3.

Each request that meets a single error counts it in ``MEM_SINGLES``, sets
``ERRORS.MEM_SINGLE`` and writes its bank and word into ``MEM_SINGLE_AT``.
Each request that meets a double error counts it in ``MEM_DOUBLES`` and sets
``ERRORS.MEM_DOUBLE``. ``MEM_DOUBLE_AT`` takes the bank and word of a double
error only while ``ERRORS.MEM_DOUBLE`` is 0, or in the net cycle in which a
write of 1 clears it, so it holds the first double error since the flag was
cleared and later single errors never move it. A write counts at its read, so
every request counts at most once, and the counts keep up with one request per
net cycle.

Sweeps
~~~~~~

A sweep writes the zero code word to every word of every bank, all four banks
at once, one address per net cycle, in 2048 net cycles (4.82 us at 850 MHz).
While a sweep runs or waits to start, ``MEM_STATUS.SWEEPING`` is 1 and every
memory request buffer keeps its ready low. ``MEM_STATUS.SWEEP_DONE`` is set
only by the write of the last address, and is cleared by a core reset and when
a commanded sweep is taken.

A sweep starts in the first net cycle after every core reset ends, so a core
reset clears the emulated memories and no request is served before the sweep
has finished. A core reset during a sweep ends it, and the sweep that follows
the reset starts again at address 0. Scan shift writes the banks, and the core
reset that follows it clears them.

Writing 1 to ``MEM_COMMAND.SWEEP`` commands a sweep. A command while a sweep
runs or waits is ignored. A commanded sweep first lowers ready of every memory
request buffer, and the memories go on serving the requests that the buffers
hold. The sweep starts when ready has been low for two net cycles, no request
is in the read-modify-write pipeline and no buffered request can be granted,
because every buffer is empty or its head waits for the design-cycle order.
Requests that still wait in the buffers, and those that arrive later, are
served after the sweep, in order.

The top cannot see whether a tile runs. A tile that runs during a commanded
sweep is held at its memory requests while the buffers are not ready, the
writes that were performed before the sweep are cleared by it, and its later
requests read and write the cleared memory. Stop every tile before you command
a sweep, unless the emulated design's memories may be lost.

Error injection
~~~~~~~~~~~~~~~

``MEM_INJECT`` inverts up to two chosen bits of a code word on the next
write to a chosen bank, once, so that single and double errors can be made
through the register map alone. Set ``FLIP0`` and ``FLIP1`` to invert code
word bits ``BIT0`` and ``BIT1`` (0 to 31 the data bits, 32 to 38 the check bits
0 to 6; 39 to 63 invert nothing), and ``ARMED`` to 1. Two fields that name the
same bit invert it once. The next write of a
memory request to bank ``BANK`` that writes its word inverts the chosen bits
of the word that it writes, and clears ``ARMED``. A write to a word with a
double error writes nothing and leaves ``ARMED`` set, and a sweep never
injects. Write ``ARMED`` to 0 to withdraw an injection. A ring write of
``MEM_INJECT`` that takes effect in the net cycle of the write that clears
``ARMED`` leaves the register as written.

Registers
~~~~~~~~~

The memory registers belong to the emulated memories on ``clk_net`` and are
reset by a core reset, during which node 8 answers busy, as for every other
register. A ring access reaches them through node 8 as it reaches the top's
other registers, and takes effect in the next net cycle. Node 8 has these
registers, the rest of its map being release 1.3's:

.. list-table:: Memory registers of the deep-memory derivative
   :header-rows: 1

   * - Node
     - Register
     - Name
     - Width
     - Access
     - Reset
     - Fields
     - Effect
   * - 8
     - 1
     - ``ERRORS``
     - 3
     - W1C
     - 0
     - bit 0 ``EAST_LOST``, bit 1 ``MEM_SINGLE``, bit 2 ``MEM_DOUBLE``
     - ``EAST_LOST`` as in release 1.3. ``MEM_SINGLE`` is set when a
       request meets a single error, ``MEM_DOUBLE`` when it meets a double
       error.
   * - 8
     - 2
     - ``INFO``
     - 32
     - RO
     - 0x1ED0_1308
     - bits 7:0 ``TILES``, bits 15:8 ``REVISION``, bits 31:16 ``ID``
     - ``ID`` reads ``0x1ED0``.
   * - 8
     - 3
     - ``MEM_COMMAND``
     - 2
     - WO
     - 0
     - bit 0 ``SWEEP``, bit 1 ``CLEAR_COUNTS``
     - ``SWEEP`` written 1 commands a sweep. ``CLEAR_COUNTS`` written 1
       sets ``MEM_SINGLES`` and ``MEM_DOUBLES`` to 0, and an error in the same
       net cycle counts after the clear.
   * - 8
     - 4
     - ``MEM_STATUS``
     - 2
     - RO
     - 0x1
     - bit 0 ``SWEEPING``, bit 1 ``SWEEP_DONE``
     - ``SWEEPING`` is 1 while a sweep runs or waits to start.
       ``SWEEP_DONE`` is set by the last address of a sweep.
   * - 8
     - 5
     - ``MEM_SINGLES``
     - 16
     - RO
     - 0
     - bits 15:0 ``COUNT``
     - Requests that met a single error. It stops at 0xFFFF.
   * - 8
     - 6
     - ``MEM_DOUBLES``
     - 16
     - RO
     - 0
     - bits 15:0 ``COUNT``
     - Requests that met a double error. It stops at 0xFFFF.
   * - 8
     - 7
     - ``MEM_SINGLE_AT``
     - 13
     - RO
     - 0
     - bits 10:0 ``WORD``, bits 12:11 ``BANK``
     - Word and bank of the last single error.
   * - 8
     - 8
     - ``MEM_DOUBLE_AT``
     - 13
     - RO
     - 0
     - bits 10:0 ``WORD``, bits 12:11 ``BANK``
     - Word and bank of the first double error since ``MEM_DOUBLE`` was
       cleared.
   * - 8
     - 9
     - ``MEM_INJECT``
     - 32
     - RW
     - 0
     - bits 5:0 ``BIT0``, bit 6 ``FLIP0``, bits 13:8 ``BIT1``, bit 14
       ``FLIP1``, bits 17:16 ``BANK``, bit 31 ``ARMED``
     - Inverts the chosen bits on the next write to ``BANK``. ``ARMED``
       is cleared by that write.
   * - 8
     - 10 to 63
     - reserved
     - 0
     - RO
     - 0
     -
     - Reads 0, and a write is answered done and ignored.

``MEM_STATUS`` reads 0x1 from the end of a core reset until its sweep ends,
and 0x2 after it. ``REVISION`` reads 0x13, because the tiles' function and
register map are release 1.3's. The derivative differs in its memory
addresses, its memory registers and its cleared memories, so a loader must
choose its image by ``ID`` and ``REVISION`` together.
