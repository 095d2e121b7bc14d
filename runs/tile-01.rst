tile-01: first routing attempt
==============================

The real tile (13,604 cells after synthesis, 1,974 scan flops) was taken from the RTL through global
routing with a placement density of 0.62. Global routing left two gcell edges over their adjusted
capacity on M3, both in the strip just above the south band, where the instruction register's operand
fields meet the window read ports. The flow's gate refused to start the detailed route.

::

   M3              168178         61979           36.85%             0 /  1 /  2
   Total           713239        196247           27.51%             0 /  1 /  2
   route: the global route overflows on 2 tracks; see 6_1_congestion.rpt

The fix tried next (tile-02) lowers the global placement density to 0.55, so that the cells spread over
the inverted T at close to the starting utilization of 48% instead of clumping at the junction.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-01
   * - Core
     - 60.26 x 120.69 um
   * - Utilization at the floorplan
     - 47.8%
   * - Setup slack after global routing
     - +19.4 ps
   * - Hold slack after global routing
     - +10.6 ps
   * - Overflow
     - 2

The slack of the two clock trees was not reviewed in this run.
