cluster-28 to cluster-31: floorplan trials of the deep-memory cluster
=====================================================================

Each run builds the derivative's cluster with ``make GRADE=dm`` on tile-32's views, in a scratch build folder
(``DM_BUILD``), through global route (``6_1_groute``), and is judged there and at placement at SS with scan
flops, OCV and uncertainty in. ``make GRADE=dm dm-trial-report`` reroutes the stage's placement, first with no
net (to count the tracks that straps, pins and blockages take) and then with every net, and reports each layer's
share of the free tracks near each SRAM, on M6 over each SRAM and in the strips, the tile pins over an SRAM with
their top-level registers, and the check circuit's path at SS. ``make GRADE=dm DM_TRIAL=x dm-trial-picture``
draws the placement colored by unit as release 1.2's pictures.

The netlist is a trial, made before the derivative's RTL patch was written, and is not the derivative's RTL: the
four banks on a ``sram_2048x39`` wrapper of ``fakeram7_2048x39``, an 11-bit word address from the 16-bit bit
address, the check bits of the specification's code computed and checked by XOR trees, correction, the bit
change and new check bits between the read data and the write data in one ``clk_net`` cycle, a sweep counter,
two 16-bit counts, the two error addresses and the injection control, read and written through the ring
master. Its top synthesized to 16,409 cells and 4,734 registers (release 1.2: 15,536 and 4,534). The figures here
stand for the floorplan alone.

The band is 179.55 um tall. Each SRAM is placed on M4 tracks at y = 134.496 um, which leaves strips of 4.25 and
4.70 um of rows between its halos and the tile rows. Each pin edge keeps 0.3 um from the M5 straps, since a strap's
vias to the SRAM's M4 supply straps stood within spacing of its pins in release 1.2's tile.

cluster-28: facing pairs under the tile column boundaries, release 1.2's regions
--------------------------------------------------------------------------------

The plan's first arrangement: banks 0 and 1 facing across a 20 um channel centred under the boundary of tile
columns 0 and 1 (x = 67.986 um), banks 2 and 3 the same under columns 2 and 3 (x = 204.498 um). Release 1.2's
gearbox regions (16 to 48 um from each end) then overlap banks 0 and 3. Placed slack was +60.9 ps, and global
route ended with two M6 edges over capacity at bank 3's pin edge:

::

   4_2_place: wns 60.9 hold 11.7 tns 0.0
   trial: overflow on 4 gcells {M6 (213.8, 205.2)} {M6 (213.8, 218.3)} {M6 (213.8, 224.6)} {M6 (213.8, 245.1)}
   trial: east-west over the SRAM at x 214.5: M6  84%/100%/5730
   [INFO GRT-9011] Tightest area (214.3, 262.2) (216.6, 264.5) um: 129% of what detailed routing can fill; 2.0% of the die is above 100%.

(The M6 figure is the mean and the worst share of free tracks over the SRAM, and the number of gcells at 90% or
more.) 1,682 nets spanned bank 3, against 233 to 504 for the other three banks. The east gearbox's registers
were held in their region, east of bank 3, while its logic, which has no module name in the flat netlist, stood
against bank 3's west edge towards the crossbar, 2,189 cells in that pair's channel at global placement. Among
them were 214 AO32 cells that load only ``u_east_gearbox/rx_word_q`` in the east port region, and the read
multiplexer of that queue, so each of their nets crossed bank 3 on M6.

cluster-29: the same with gearbox regions that end at the SRAMs and take their logic
------------------------------------------------------------------------------------

``flow/dm/cluster/regions.tcl`` ends each gearbox region at the nearest SRAM's halo (16 to 35.6 um and 236.8 to
256.5 um) and adds to it the logic whose every load, or every driver, is a register of that gearbox, the port
region's included, grown eight levels from the registers. Cutting the regions alone left two overflowing gcells;
the loads-only cone left none but 1,540 gcells at 90% on M6 over bank 3, with 225 ``rx_word_q`` nets still
crossing it; the cone in both directions took the read multiplexer too:

::

   floorplan: region west_gearbox (16.0 128.2 35.6 307.8) holds 940 cells
   floorplan: region east_gearbox (236.8 128.2 256.5 307.8) holds 1938 cells
   4_1_gplace: wns 18.7 hold -1.0 tns 0.0
   4_2_place: wns 19.2 hold 14.1 tns 0.0
   6_1_groute: wns 138.9 hold 10.7 tns 0.0
   trial: overflow on 0 gcells
   trial: east-west over the SRAM at x 37.6: M6  13%/ 88%/0
   trial: east-west over the SRAM at x 78.0: M6  24%/ 88%/0
   trial: east-west over the SRAM at x 174.2: M6  24%/ 88%/0
   trial: east-west over the SRAM at x 214.5: M6  52%/100%/893
   trial: south strip: M2   9%/100%/1  M4  18%/ 70%/0  M6  10%/ 67%/0
   trial: north strip: M2   9%/100%/2  M4  16%/ 88%/0  M6  13%/ 75%/0
   [INFO GRT-9011] Tightest area (216.6, 224.6) (218.9, 226.9) um: 119% of what detailed routing can fill; 0.5% of the die is above 100%.

Nets spanning bank 3 fell from 1,726 to 895. The rest of bank 3's M6 load is tiles 3 and 7 and the east port to
the crossbar (170 tile nets), which has no other way. The placed worst path is release 1.2's arbiter path,
``u_ring_master/mask_q[5]`` to ``u_emem/stage1_q[26]`` (+18.7 ps, 1.6% of the period).

Congestion map over the band, one character for 4.56 x 5.13 um, the mean of the fullest layer's share of free
tracks in tenths, ``S`` over an SRAM below half, north at the top:

::

   |121111111122231332112221122221321112232222211443222221111100|
   |00122222SSSSS3222SSSSS3223333322222223SSSSS2234SSSS321110000|
   |00000000SSSSS1011SSSSS2332211111111112SSSSS1110SSSS000000000|
   |00021111SSSSS2111SSSSS3343311113201111SSSSS1011SSSS111100000|
   |11010000SSSSS1001SSSSS3443222123212311SSSSS1113SSSS222222000|
   |11121211SSSSS1111SSSSS2333343233343222SSSSS10169999533332111|
   |00011221SSSSS1112SSSSS2444334323554333SSSSS22257777533333111|
   |00122121SSSSS1112SSSSS3444333333545533SSSSS22257777433322111|
   |20121110SSSSS1111SSSSS2212121333443332SSSSS12147777533332000|
   |00112100SSSSS1111SSSSS2111121233223332SSSSS11146677432231000|
   |00000000SSSSS1011SSSSS2111122211111112SSSSS11245555322221000|
   |01010111SSSSS4222SSSSS2111112211111223SSSSS1243SSSS211110000|

(every third row of the 35). The tile pins over an SRAM (the net pins of tiles 0, 2, 4 and 6 and the memory
pins of tiles 1, 3, 5 and 7) reach their top-level registers through the strips and over the SRAMs:

::

   trial: mem_req pins over an SRAM: 120, worst slack   199.5 ps, register 335.9 um away at most,  29.4 on average
   trial: mem_rsp pins over an SRAM:   8, worst slack   720.0 ps, register  31.2 um away at most,  26.6 on average
   trial: net_rx  pins over an SRAM: 116, worst slack   686.5 ps, register  40.4 um away at most,  31.2 on average
   trial: net_tx  pins over an SRAM:  88, worst slack   780.2 ps, register  38.8 um away at most,  22.8 on average

The farthest are ``mem_req_ready``, which the trial RTL forms from the sweep flag at the middle; every data pin's
register stands within 41 um. The check circuit's path at SS:

::

   trial: check circuit from u_emem/g_bank[2].u_sram/u_ram/rd_out[0] to u_emem/g_bank[0].u_sram/u_ram/wd_in[32]: slack 634.5 ps at slow

The same layout before the SRAMs took their 10% derate (``constraints/dm``) gave the path in full, +620.2 ps:
the SRAM's clock at 432.6 ps, its read data at 661.5 ps, the bank multiplexer, the syndrome's XOR tree (full-adder sums), the correction, the new check bits
and four repair buffers to the far bank's write data at 2,022.3 ps, 1,361 ps from read data to write data,
against the plan's estimate of 1.6 ns.

The power grid reaches every SRAM's M4 supply straps from the M5 straps over it (651 to 868 vias a net and an
SRAM at ``3_pdn``). The arrangement went on to GDS on the trial netlist: the router left no violation, and the
static drop estimate with 8.3 mW a SRAM and 30 mW a tile stayed under the 1.8% limit:

::

   7_final: wns 147.7 hold 11.5 tns 0.0
   ir: VDD worst drop 5.70 mV, 0.81% of 0.70 V
   ir: VSS worst drop 8.16 mV, 1.17% of 0.70 V

The top had 24,723 cells in the layout without fill, decap and taps (release 1.2: 22,634), with 1,057 hold
buffers against 483 and 4,746 slew buffers against 2,819.

cluster-30: the four SRAMs at the middle of the band
----------------------------------------------------

Pairs centred under the middles of tile columns 1 and 2 (x = 103.912 and 168.572 um), banks 1 and 2 back to
back at the band's middle. The gearbox regions keep release 1.2's 32 um, and the crossbar, which release 1.2
placed at the middle, is split around the SRAM block: part in the east channel and east of bank 3, the rest and
the emulated-memory logic west of bank 0 and in the west channel (``doc/figures/dm/cluster_trial_b.png``):

::

   4_1_gplace: wns 16.3 hold -2.0 tns 0.0
   4_2_place: wns 16.2 hold 15.9 tns 0.0
   6_1_groute: wns 112.0 hold 11.2 tns 0.0
   trial: overflow on 0 gcells
   trial: east-west over the SRAM at x 113.9: M6  34%/100%/424
   trial: east-west over the SRAM at x 138.2: M6  34%/100%/405
   trial: check circuit from u_emem/g_bank[2].u_sram/u_ram/rd_out[7] to u_emem/g_bank[3].u_sram/u_ram/wd_in[35]: slack 665.1 ps at slow

The crossbar's own traffic now crosses the two middle SRAMs, and the strips above and below them are the fullest
part of the band (90% and more over the middle banks, rows 4 and 32 of the map):

::

   |0000000000122222SSSSS434699886999975345SSSSS1112100000000000|
   |0001000001111111SSSSS324699996999975334SSSSS1111222222221000|

Fewer tile pins lie over an SRAM (276), and their registers stand within 39 um.

cluster-31: the facing pairs with the inner banks turned to the middle
----------------------------------------------------------------------

cluster-29 with banks 1 and 2 turned (``DM_SRAM_ORIENTATIONS="MY MY R0 R0"``), so that their pins face the
middle of the band, where the address, the check circuit and the bank multiplexer stand, and each channel serves
the outer bank's pins alone:

::

   4_1_gplace: wns 43.7 hold -0.8 tns 0.0
   6_1_groute: wns 111.9 hold 11.9 tns 0.0
   trial: overflow on 0 gcells
   trial: east-west over the SRAM at x 78.4: M6  22%/ 88%/0
   trial: east-west over the SRAM at x 173.4: M6  22%/ 75%/0
   trial: east-west over the SRAM at x 214.5: M6  50%/100%/681
   trial: check circuit from u_emem/g_bank[2].u_sram/u_ram/rd_out[30] to u_emem/g_bank[0].u_sram/u_ram/wd_in[37]: slack 766.9 ps at slow

Summary
-------

.. list-table:: Cluster floorplan trials on the trial netlist, SS
   :header-rows: 1

   * - Run
     - Arrangement
     - Placed slack (ps)
     - Overflow
     - M6 over the fullest SRAM
     - Check circuit (ps)
   * - cluster-28
     - facing pairs under column boundaries 0/1 and 2/3, release 1.2's regions
     - +60.9
     - 2 edges
     - 84%, 5,730 gcells at 90%
     - +861.3 (5% SRAM derate)
   * - cluster-29
     - the same, gearbox regions to the SRAM halos with their logic
     - +18.7
     - 0
     - 52%, 893
     - +634.5
   * - cluster-30
     - four SRAMs at the band's middle
     - +16.3
     - 0
     - 34%, 424
     - +665.1
   * - cluster-31
     - cluster-29 with the inner banks facing the middle
     - +43.7
     - 0
     - 50%, 681
     - +766.9

The pictures of these arrangements in ``doc/figures/dm`` are those of cluster-32 to cluster-34, the same
arrangements on the derivative's RTL, which look alike; cluster-28's placement was not kept.

All four fit the drop-in outline without overflow and within 5% of the period at placement, on the trial
netlist. cluster-30 gives up the middle of the band, where the crossbar meets all ten ports, and fills the
strips over the middle SRAMs. cluster-29 and cluster-31 differ only in the inner banks' orientation. The
choice between them waits for the derivative's RTL (cluster-32 on).

Not checked here: the sign-off command, detailed routing of cluster-30 and cluster-31, and clock insertion and
skew, since the trial's tree differs from the final one only by the SRAMs' clock pins and tile-32's views.
