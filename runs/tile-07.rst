tile-07: supply drop decides the strap pitch
============================================

The first measurement of the supply drop (static, typical corner, 4 mW in each SRAM, fed along the M6
supply pins) on tile-06 gave 1.34% on VDD, over the 1.2% that the tile may use. The worst cells sit at the
east edge of the strip, more than 8 um of M1 and M2 rail from a working M5 strap, because the strap at
43.5 um falls in the east SRAM's halo, where there are no rows to feed.

::

   ir: FAIL VDD: worst drop 9.36 mV, 1.34% (at most 1.2%)

Two grids were placed side by side and judged at placement (drop) and global routing (overflow):

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - Drop at placement, VDD / VSS
     - Overflow, reserve 0.2
   * - 5.4 um
     - 0.72% / 0.76%
     - 1
   * - 7.2 um
     - 1.04% / 1.17%
     - 0
   * - 10.8 um (tile-06, routed)
     - 1.34% / 1.24%
     - 0

The M5 pitch went back to 5.4 um. The overflow at that pitch is on M3 beside the strap columns, where the
vias from the rails up to M5 already take tracks at every row, so the global router's reserve on M3 alone
was lowered to 0.15 (0.2 on the other layers). The global route then had no overflow and the detailed
route no marker. An ECO round on the extracted wires (``make eco-tile``) added hold margin only.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-06
     - tile-07
     - tile-07 after the ECO round
   * - Supply drop VDD / VSS
     - 1.34% / 1.24%
     - 0.62% / 0.53%
     - not measured
   * - Setup slack after global routing
     - +149.6 ps
     - +117.4 ps
     -
   * - Final setup and hold slack
     - +168.7 ps, +12.6 ps
     - +148.1 ps, +11.1 ps
     - +148.1 ps, +14.7 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - clk_core insertion and skew, func, slow
     - 215.3 ps, 12.5 ps
     - 215.8 ps, 11.9 ps
     -
   * - clk_core and clk_net skew, shift, slow
     - 64.9 ps
     - 64.7 ps
     -

The drop was computed by the router's own analysis with vectorless activity (0.2 at the inputs, about
21 mW for the tile at the typical corner by its power report), not with the workload that sign-off uses.
