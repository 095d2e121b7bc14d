tile-11: M5 straps clear of the SRAM pins
=========================================

The cluster's sign-off DRC on cluster-09 (``--only logic,timing,layout,decks``) found one rule that stock
blocks do not break, in every tile copy that its windows hit:

::

   FAIL  drc          3 of 4 items passed, 1600 s
           fail rule/M4.S.2: 54 of 'Min. horizontal spacing between M4 : 40nm' at (183.89, 383.82) in
           lec_cluster, (183.86, 383.82) in lec_cluster, (183.89, 379.21) in lec_cluster and 51 more

In tile coordinates every marker lies at x = 44.76 um, the pin edge of the east SRAM. An M5 supply strap
pair crossed that edge (VDD from 44.71 to 44.83 um), and its vias to the SRAM's own M4 supply straps, which
start 48 nm inside the macro, stood 27 nm from the SRAM's read-data pins:

::

   40/0 lec_tile   (42.336,73.584;44.756,73.608)     router wire ending on the pin rd_out
   40/0 VIA_VIA45  (44.783,73.572;44.829,73.596)     M4 enclosure of the strap's via

The tile's own sign-off run checks 36 of its 91 DRC windows and had drawn none at that edge. The flow's own
DRC deck, run on a 3 um slice of the tile along the edge, gave 66 M4.S.2 markers on tile-10 and none on
tile-11. The M5 strap offset moved from 0.3 to 0.9 um, which keeps every strap at least 0.3 um from both
SRAMs' pin columns, and ``make check-tile`` now holds the placed tile to that. Its new line failed on
tile-10, as it should:

::

   check: FAIL: no M5 strap within 0.3 um of an SRAM's pin column (VDD at 17.712 by u_instr_mem/g_sram[0]...,
          VDD at 44.712 by u_instr_mem/g_sram[1]..., VSS at 17.520 ..., VSS at 44.520 ...)

The whole tile ran again from the power grid. The global route had no overflow, and the detailed route
ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-10
     - tile-11
   * - M4.S.2 markers on the east pin edge (flow deck, 3 um slice)
     - 66
     - 0
   * - Final setup and hold slack, flow
     - +143.2 ps, +10.0 ps
     - +181.4 ps, +13.1 ps
   * - clk_core insertion and skew, func, slow
     - 222.0 ps, 13.3 ps
     - 217.0 ps, 13.5 ps
   * - clk_core and clk_net skew, func, slow
     - 28.1 ps
     - 13.5 ps
   * - Clock slew at a register, typical
     - 39.9 ps
     - 46.8 ps
   * - Supply drop VDD / VSS
     - 0.58% / 0.53%
     - 0.64% / 0.60%
