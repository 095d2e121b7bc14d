cluster-32 to cluster-34: the deep-memory cluster on its RTL
============================================================

The derivative's RTL patch (0d99f9f) replaced the trial netlist of cluster-28 to cluster-31. tile-33 gave the
same tile as tile-32 (13,630 cells, ``7_final: wns 174.1 hold 11.4``, outline and pins equal to release 1.2's).
The top synthesized to 16,520 cells and 4,734 registers, 984 cells over release 1.2's 15,536. The three
arrangements were built again to global route on it, each judged as in ``runs/cluster-28.rst``:

.. list-table:: Cluster floorplan trials on the derivative's RTL, SS
   :header-rows: 1

   * - Run
     - Arrangement
     - Placed slack (ps)
     - Overflow
     - M6 over the fullest SRAM
     - Tightest gcell
     - Check circuit (ps)
   * - cluster-32
     - facing pairs under column boundaries 0/1 and 2/3
     - +87.2
     - 0
     - 32%, 238 gcells at 90%
     - 104%, bank 3's pin edge
     - +727.9
   * - cluster-33
     - four SRAMs at the band's middle
     - +90.6
     - 0
     - 33%, 281
     - 118%, strip under bank 1
     - +691.2
   * - cluster-34
     - cluster-32 with the inner banks facing the middle
     - +94.0
     - 0
     - 32%, 197
     - 111%, bank 3's pin edge
     - +763.5

Placed slack is at ``4_1_gplace``, where the worst path in all three is release 1.2's arbiter path from
``u_ring_master/mask_q`` into ``u_emem/stage1_q``; the differences of a few ps between them are smaller than a
placement's own spread (cluster-29 gave +63 and +19 ps on the same floorplan). The pictures are
``doc/figures/dm/cluster_trial_a.png`` (cluster-32), ``cluster_trial_b.png`` (cluster-33) and
``cluster_trial_c.png`` (cluster-34).

Chosen floorplan
----------------

cluster-32, the plan's arrangement, is taken. All three fit release 1.2's outline without overflow and with
margin at placement, so the choice follows the data flow. With the pairs under the column boundaries, the middle
of the band keeps the crossbar, which meets all ten ports, with the arbiter, the check circuit and the bank
multiplexer beside it, and the gearboxes keep the ends. cluster-33 puts the SRAMs where the crossbar stood and
splits it, and its crossbar traffic fills the strips over the two middle SRAMs (the tightest gcell, 118%, is in the
strip under bank 1):

::

   |0001001111222222SSSSS31345SSS3SS5554224SSSSS1323321111110000|

cluster-34 gains 36 ps on the check circuit, whose path keeps more than 700 ps in every arrangement, and nothing
on M6, so the pairs stay facing their channels, each channel holding both banks' pin interfaces.

cluster-32 through global route:

::

   4_1_gplace: wns 87.2 hold -1.7 tns 0.0
   4_2_place: wns 85.7 hold 16.2 tns 0.0
   5_cts: wns 89.6 hold -2.6 tns 0.0
   6_1_groute: wns 115.3 hold 12.5 tns 0.0
   [INFO GRT-9011] Tightest area (214.3, 224.6) (216.6, 226.9) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
   trial: overflow on 0 gcells
   trial: east-west over the SRAM at x 37.6: M6  13%/ 75%/0
   trial: east-west over the SRAM at x 78.0: M6  22%/ 88%/0
   trial: east-west over the SRAM at x 174.2: M6  24%/ 75%/0
   trial: east-west over the SRAM at x 214.5: M6  32%/100%/238
   trial: south strip: M2   9%/100%/2  M4  15%/ 75%/0  M6  11%/ 75%/0
   trial: north strip: M2   9%/100%/1  M4  14%/ 75%/0  M6  12%/ 62%/0
   trial: mem_req pins over an SRAM: 120, worst slack   379.7 ps, register 334.8 um away at most,  29.6 on average
   trial: mem_rsp pins over an SRAM:   8, worst slack   748.8 ps, register  32.0 um away at most,  25.9 on average
   trial: net_rx  pins over an SRAM: 116, worst slack   686.3 ps, register  44.5 um away at most,  30.8 on average
   trial: net_tx  pins over an SRAM:  88, worst slack   750.2 ps, register  37.0 um away at most,  21.9 on average

The farthest registers are those of ``mem_req_ready`` of tiles 1, 3, 5 and 7, whose request buffers' ready also
follows the sweep flag at the middle (379.7 ps of slack at the worst). Congestion map (every third row, as in
``runs/cluster-28.rst``):

::

   |122111111122221332112221111221222111232222121433222221111100|
   |00122222SS55S3223SSS5S3222223222222233SSSSS2233SSSS211100000|
   |00000000SSSSS1111SSSSS2111212111111111SSSSS1111SSSS000000000|
   |00011000SSSSS1001SSSSS2333432333001112SSSSS1112SSSS112210000|
   |10011000SSSSS1001SSSSS2233431233113312SSSSS1013SSSS222221000|
   |10112211SSSSS1112SSSSS3333333323444332SSSSS10158888533332111|
   |00010222SSSSS2122SSSSS3443444433444433SSSSS32246666433333111|
   |00122120SSSSS1112SSSSS3222333432444432SSSSS32256555433232111|
   |20122111SSSSS2111SSSSS2221133333243322SSSSS1113SSSS211132000|
   |00000000SSSSS1001SSSSS1111012222113322SSSSS1112SSSS211122000|
   |00000000SSSSS1111SSSSS1110011211111111SSSSS1111SSSS000011000|
   |00111111SSSSS3222SSSSS2111111221112223SSSSS1243SSSS111110000|

The check circuit's path at SS, from bank 0's read data to bank 3's write data: the SRAM's clock at 402.5 ps,
read data at 642.3 ps (239.8 ps with the 10% derate), the bank multiplexer with two slew buffers, the syndrome,
the single-error decode, the correction and bit change, the new check bits, and three buffers to the far bank at
1,884.4 ps: 1,242 ps from read data to write data with the wire from the farthest bank, against the plan's estimate
of 1.6 ns, and +727.9 ps of slack.

Full pass
---------

cluster-32 went on with ``make GRADE=dm cluster cluster-views cluster-ir`` on tile-33's views. The power grid
reaches every SRAM's M4 supply straps from the M5 straps over it, the router left no violation, and the project's
drop estimate (feed points where the chip's M8 straps cross the M7 straps, 8.3 mW a SRAM, 30 mW a tile) stayed
within the 1.8% limit:

::

   6_2_route: wns 134.9 hold 10.0 tns 0.0
   7_final: wns 134.6 hold 10.1 tns 0.0
   8_eco: wns 2366.8 hold 10.3 tns 0.0
   gds: build/dm/cluster/results/lec_cluster_dm.gds, 370 cells
   ir: VDD worst drop 5.70 mV, 0.81% of 0.70 V
   ir: VSS worst drop 8.16 mV, 1.17% of 0.70 V

The top has 24,209 cells in the layout without fill, decap and taps, against the plan's estimate of about 23,600
and release 1.2's 22,634: 984 more after synthesis and about 600 more from repair, among them 1,247 hold buffers
(release 1.2: 483 at global route), most on the crossbar's input boundary registers behind the tiles' send
pins (170) and on the gearboxes' port registers, none at the SRAMs. 890 are spares (3.7%).

The sign-off command's whole run (``signoff run signoff/cluster_dm.toml``, after tile-33's) passed every check of
the layout and its timing: placement, grid, routing, DRC, LVS, macros, equivalence, slack (setup +104.6 ps and
hold +9.1 ps, both at the slow and fast corners of func), electrical, clocks, crossings, sdc, IR drop (0.52% with
ideal supplies on the M7 pins) and power (169.8 mW), and the goals of release 1.2's die area. Bench, coverage and
mutants passed too. It failed on:

::

   FAIL  gatesim      22 of 24 items passed, 1365 s
           fail synth/test=reset_ring: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR cycle 39891: ring  read node 2 register 2: read 00000004, expected 00000000
           fail final/test=reset_ring: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR cycle 39891: ring  read node 2 register 2: read 00000004, expected 00000000
   FAIL  levels       0 of 1 items passed, 0 s
           fail lec_tile_dm: build/signoff/tile_dm/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cluster_dm (not signed off): 27 passed; failed: gatesim, levels, record

``reset_ring`` fails on the synthesized netlist as on the routed one, from random starting states: tiles 2 and 5
read ``ERRORS.WAITED`` as 1 after the ring reset. The RTL fails the same way from a random start, which the
bench check does not try, while the six-processor derivative's bench passes it:

::

   build/signoff/cluster_dm/bench/obj/bench +verilator+seed+2 +test=reset_ring +period_ns=1.1765 +verilator+rand+reset+2
   ERROR cycle 39891: ring  read node 2 register 2: read 00000004, expected 00000000
   ERROR cycle 40237: ring  read node 5 register 2: read 00000004, expected 00000000
   BENCH FAIL

So the derivative's RTL or its bench depends on a register's starting value, and the layout is not the cause; it
is handed to the RTL and its bench. ``levels`` follows tile-33's verdict, and ``record`` the release run.

Own checks with ``GRADE=dm``:

::

   flat: worst setup 64.4 ps, worst hold 14.4 ps
   clocks: insertion from clk_core, func                   403.9 limit  710.0 PASS
   clocks: skew within clk_core, func                       54.4 limit  100.0 PASS
   clocks: SLVT share of 148049 cells (%)                    0.5 limit   28.0 PASS
   area: top 9.3%, tile 58.3%, flat cluster 29.9% (20790 um2 of cells in 69575 um2)
   spares cluster: PASS
   scan shift: cluster PASS
   divider phase: netlist PASS
   reset x: PASS
   pins equal: PASS
   vt: cluster with 8 tiles: 148049 logic cells, RVT 142970, LVT 4346, SLVT 733 (0.5%)
   outline: FAIL: four memories in the band (0, outside: )

The flat cluster keeps +64.4 ps of setup at SS (release 1.2: +44.7 ps) and +11.0 ps of hold at FF, and the cluster on the tile's timing
model +100.4 ps; both slack tables pass. ``cluster-outline`` is the six-processor derivative's check, held to its
digests, and finds the band's SRAMs by the name ``fakeram_*``, which ``fakeram7_2048x39`` does not match; every
other item of it passed (die 272.484 x 436.050 um, aspect 1.6003, tiles, rows, channels, band, crossbar). The
derivative's build needs its own check of the SRAMs' place in the band.

Not run here: the hand-off and its read-back, and a sign-off run with ``--record``.
