tile-25 to tile-31: the six-processor tile
==========================================

Each run builds the derivative's tile with ``make GRADE=p6`` (trials with ``P6_BUILD`` and ``P6_RTL_DIR`` set
to scratch folders, or a setting given on the command line) and is judged at placement (``4_2_place``, ideal
clocks) and at global route, at SS with scan flops, OCV and uncertainty in. The loop classes come from ``make
loop-paths`` (``scripts/loop_paths.tcl``).

Outline
-------

tile-25 (trial, before the RTL patch was written) synthesized release 1.2's RTL with ``PROCESSORS`` = 6 alone:
17,238 cells, 2,343 registers, 6,405 um2 with the SRAMs. The floorplan put the three SRAMs across the north end,
the first against the west edge in MY, the second facing it in R0 across a 12 um channel, the third back to back
with the second, and sized the core at 70.416 x 140.940 um:

::

   floorplan: core 70.416 x 140.940 um, cells 2447.5 um2, free 5094.7 um2, utilization 48.0% (start 48%)
   floorplan: west channel 11.988 um between two pin edges, east channel 8.268 um beside one

Global route had no overflow (tightest gcell 112% at the bottom of the east channel), and the tree and global
route left +40.9 ps. At placement the loop's classes were:

::

   loop: loop_write   worst   131.5 ps over    51 endpoints
   loop: loop_send    worst   129.5 ps over     1 endpoints
   loop: sequencer    worst    90.7 ps over    77 endpoints
   loop: other        worst    81.9 ps over   281 endpoints

tile-26 took the RTL patch as committed (queues of 16 nets and 8 requests): 18,282 cells, 2,532 registers,
6,549 um2. The floorplan measured 2,605.2 um2 of cells with scan flops, so the core became 71.604 x 143.100 um
(48.1%, the derivation in ``doc/plan.rst``), with channels of 11.988 and 9.456 um. It routed clean with
+124.6 / +16.0 ps, and the sign-off command's layout and timing checks (``--only``, 18 checks) passed on it,
setup +137.2 ps and hold +15.9 ps. Its placed slack was -43.5 ps, from the second SRAM's words into the
sequencer's address register. The first build in ``build/p6`` gave the same layout, and its spare check failed:

::

   spares tile: FAIL: spare flops in every domain (clk_core clk_ring)

The ring node's flops stood at the tops of the two channels, near the SRAMs' write pins, and the plan's two ring
groups go to the grid points nearest their centroid, which lay on the third SRAM (R58).

Regions
-------

tile-27 put the ring node in 20 x 10 um at the south edge beside the ring pins. The ring's spare groups then
stood beside it (``spare_14`` and ``spare_18`` with flops on ``clk_ring``), but placement moved the sequencer to
the top of the east channel, and its stall term, which decodes every word in the cycle that it leaves the SRAMs,
received the first SRAM's words late: -176.4 ps at placement, from the third SRAM into ``write_group_q`` (R59).
The tree's repair recovered it (+82.4 ps routed), but placed timing was 15% of the period off.

tile-28 added a sequencer region of 30 x 12 um just below the SRAMs, centred on the tile. Placed slack rose to
+50.4 ps, but global route overflowed on M6 at six gcells beside the pin edges of the second and third SRAMs,
one track each:

::

   violation type: Horizontal congestion
     srcs: net:_03176_ net:_03178_ net:net1341 net:net2712 net:net3544 ...
     comment: capacity:7 usage:8 congestion:1
     bbox = (29.6400, 111.7200) - (30.2100, 112.2900)

``_03176_`` is a write-data bit, which reaches all three SRAMs and so crosses the bodies of the second and third.
A 10% reserve on M6 in place of 20% left two, and 5% left the same two, so the reserve was not the cause. The
region had taken the west channel's mouth, where the first two SRAMs' read data meets the processors' instruction
registers, and pushed that logic into the channel. tile-29 widened the west channel to 13 um (placed +87.6 ps, one
vertical overflow at the bottom of the east channel, now 8.5 um) and tile-30 narrowed the region to 20 um (placed
-28.2 ps, two), and neither was taken.

tile-31 put the region, 26 x 12 um, below where the second and third SRAMs meet, between the two channel mouths.
Placed slack +98.8 ps and global route without overflow, with release 1.2's adjustments:

::

   4_2_place: wns 98.8 hold 2.3 tns 0.0
   5_cts: wns 78.4 hold 10.3 tns 0.0
   6_1_groute: wns 69.2 hold 10.4 tns 0.0
   Total          1068493        390010           36.50%             0 /  0 /  0
   7_final: wns 93.5 hold 13.8 tns 0.0

Window loop (design review W1)
------------------------------

tile-31 at placement:

::

   loop: loop_write   worst   114.8 ps over   125 endpoints, g_processor[5].u_processor/select_low_q[19] -> u_window/local_q[47]
   loop: loop_send    worst   107.9 ps over    10 endpoints, u_window/local_q[13] -> u_net_port/queue_q[30]
   loop: loop_memory  worst   102.4 ps over    25 endpoints, u_window/local_q[13] -> u_mem_port/request_q[28]
   loop: sequencer    worst   148.5 ps over     3 endpoints, u_sequencer/parity_q -> u_window/local_q[112]
   loop: other        worst    98.8 ps over   103 endpoints, u_sequencer/parity_q -> u_net_port/queue_q[0]
   loop: loop_write   write side from _32543_/B at 761.9 ps: 231.2 of 993.1 ps (23%)
   loop: sequencer    write side from rebuffer1738/A at 790.8 ps: 168.2 of 959.0 ps (18%)

The read side (a window cell through a 256-to-1 read port and the processor's lookup) takes about 760 ps, and the
write side (the three-way select and the buffers of a result's 64 loads) about 230 ps. The paths into the send
and memory queues, which share the read side and have no write select, are as tight as the loop into the local
slots, and the tile's worst endpoints are elsewhere, so the write side is not among the worst paths and the slot
rule stays ``(6s + p) mod 128``.

Result
------

tile-31 is the derivative's tile (build of 912229b, the same layout at b7fe0bb). The own checks on it with
``GRADE=p6``:

::

   check: pass: utilization 52.3% (start 48, from 47 to 54)
   spares tile: farthest logic cell 10.56 um from a whole group (plan limit 15 um, _26621_, 32 of 32 groups whole)
   spares tile: utilization 54.1% with the spares, 53.0% without; spares 456 of 21377 cells (2.13%), 58.7 um2
   clocks: pass: func slow clk_core: 2520 registers, insertion 289.4 ps (late), skew 23.5 ps
   ir: pass VDD: worst drop 6.36 mV, 0.91% (at most 1.2%)
   vt: tile: 21377 logic cells, RVT 20654, LVT 591, SLVT 132 (0.6%)
   scan shift: tile PASS
   slack table: PASS
