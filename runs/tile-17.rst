tile-17 to tile-24: the low-power tile
======================================

Each attempt builds the tile with ``make GRADE=lp tile`` and is judged on placed and routed timing, on the
clock reports of the build and, for power, on the sign-off command's power check or the router's estimate on the
workload dump (``make tile-power-estimate``), which read release 1.2's tile at 7.99 mW for the check's 7.758 mW
(lp-base). Power figures below are without the 8.0 mW that the specification fixes for the tile's two SRAMs.

Lever 1, clock gates from synthesis
-----------------------------------

tile-17 (build of 3436ce6) let synthesis put a library gate (``ICGx1_ASAP7_75t_R``) on every register enable of
four bits or more, except the divider, the synchronizers and the reset and ring input registers:

::

   [SEQ-011] module lec_tile: 215 clock gates for 1150 bits, of which 0 keep a multiplexer

Every gate's test enable is moved to ``scan_en`` in the floorplan stage. The tree builder sized the gates up to
``ICGx8DC`` in SLVT, so the gates are held at their size while the tree is built and then sized in RVT for their
loads (``ICGx1`` to ``ICGx5``). Timing met (``7_final: wns 143.0 hold 10.9``), ``clk_core`` skew was 59.3 ps
at SS. The power check (``--only power``) gave 15.832 mW, 0.074 mW more than release 1.2:

::

   register                  2051     1.602     0.004    0.0007     1.606     2.012    -0.406
   clock buffer               138     0.377     0.598    0.0000     0.975     0.860    +0.115
   clock gate                 216     0.151     0.229    0.0001     0.380     0.001    +0.379

The gates' own activity (``scripts/enable_table.py``, table in ``doc/plan.rst``) showed the cause: the 120
gates on the processors' instruction registers were open 99.8% of the time, because those load on ``ir_load``
whether the sequencer runs or not.

tile-18 (build of b765ea6) had synthesis choose the gates from the workload's activity, with a weight on power
(``SYNTH_POWER_WEIGHT`` 10). It dropped every processor gate and kept 55 gates on 502 bits, but put up to 33
registers behind one gate, with no tree behind it. ``clk_core`` skew rose to 107.1 ps and ``clk_ring`` to
126.7 ps at SS, and the clock check failed.

Lever 2, a clock tree for power through the gates
--------------------------------------------------

tile-19 (trial settings, not committed) listed the 20 gates with more than eight registers among the tree
builder's nets. Skew rose to 141.2 ps, and the balance check (``make gate-balance``) showed the registers behind
those gates 62.0 ps later on average than the others: the trees above had been balanced before the trees behind
the gates existed. tile-20 builds the trees behind those gates first, in a call of their own, and the rest after
them, so that the upper trees see the time behind every gate:

::

   clocks: pass: func slow clk_core: 1973 registers, insertion 246.7 ps (late), skew 38.3 ps
   gate balance:   gated    459 registers, mean  201.4 ps, spread   31.3 ps
   gate balance:   free    1514 registers, mean  203.1 ps, spread   30.1 ps

Timing met (``7_final: wns 100.9 hold 10.9``). The estimate fell from 7.99 to 7.59 mW, 0.38 mW of it in the
registers. The tree did not get smaller, since each tree behind a gate adds its own leaf buffers. tile-23 asked
for ``BUFx2`` and ``BUFx4`` in the trees behind the gates. The tree builder still took ``BUFx12f`` in SLVT for
their leaves, and the clock's estimate stayed at 0.91 mW, so the setting was taken out again.

Lever 3, cells sized down and thresholds returned
-------------------------------------------------

tile-21 gives the spare setup slack of the placed tile to power behind the tree (``repair_timing
-recover_power 100`` with 40 ps kept for routing). The cell mix did not change (553 LVT and 159 SLVT cells, most
of them fill and decap), and the estimate went from 7.59 to 7.58 mW. The tile's logic leaks 0.003 mW and its
gates switch 0.05 mW, so this lever had nothing to give. The step stays in the flow.

Lever 4, SRAM clock gates in the RTL
------------------------------------

tile-22 builds from the sources of ``flow/lp/rtl.patch``, in which each instruction SRAM gets its clock only at
the first clock after reset, on a write, at the clock after a write and when its address changes. The estimate
fell to 2.99 mW, 0.011 mW of it in the SRAMs' internal power. The gates ahead of the SRAMs first gave the SRAM
clock pins a slew of 111.1 ps (limit 60 ps at the typical corner), and are now sized with the inserted gates
(``ICGx5``, 58.9 ps).

A trial sign-off of tile-22 failed ``equiv`` on two spare flops, ``spare_19_sdfhx1_1`` and
``spare_20_sdfhx1_1``. The spares join the clock net that most of a domain's flops sit on, and one gate in the
ring node held 33 of the ring's 74 flops, so the ring's spare flops were clocked behind that gate. The ring
node runs on the 10 ns ring clock, where a gate saves next to nothing, so it is left ungated (tile-23).

tile-24 (build of fadcfb7) is the tile of the low-power build:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (lp-base)
     - tile-17
     - tile-20
     - tile-24
   * - Inserted gates and the register bits behind them
     - none
     - 215, 1,150
     - 55, 502
     - 52, 426
   * - Gates ahead of SRAMs
     - none
     - none
     - none
     - 2
   * - Setup / hold, flow's report (ps)
     - \+171 / +11 (signoff-05)
     - +143.0 / +10.9
     - +100.9 / +10.9
     - +87.9 / +13.3
   * - ``clk_core`` skew and insertion at SS (ps)
     - 68.8, 388.9 (cluster)
     - 59.3, 287.8
     - 38.3, 246.7
     - 50.5, 275.3
   * - Clock buffers
     - 103
     - 138
     - 158
     - 166
   * - Power beyond the SRAM figures (mW)
     - 7.758 (check), 7.99 (estimate)
     - 7.832 (check)
     - 7.59 (estimate)
     - 3.04 (estimate)

Global routing had no overflow and the detailed route no violation in every attempt that reached it.
