tile-06: wider M5 strap pitch
=============================

With the M5 supply straps at a 10.8 um pitch (5.4 um before), the placement of tile-05's constraints routed
globally without overflow and in detail without a marker. It is the first routed tile whose constraints
pass sign-off's early run in both modes.

::

   Total           756715        198684           26.26%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   7_final: wns 168.7 hold 12.6 tns 0.0

The clock figures of the final layout, measured per mode and corner over the register clock pins
(divider and SRAMs left out), are within the tile's share:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_core insertion
     - clk_core skew
     - clk_core and clk_net skew
     - clk_ring skew
   * - func, slow
     - 215.3 ps
     - 12.5 ps
     - 14.9 ps
     - 2.0 ps
   * - func, fast
     - 117.1 ps
     - 12.2 ps
     - 21.4 ps
     - 1.7 ps
   * - shift, slow
     - 215.3 ps
     - 64.9 ps
     - 64.9 ps
     - 2.0 ps
   * - shift, fast
     - 117.1 ps
     - 42.5 ps
     - 42.5 ps
     - 1.7 ps

The largest clock slew at a register is 46.5 ps at the typical corner. The supply drop of the wider grid was
estimated by hand only; it is not yet measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-05
     - tile-06
   * - Overflow
     - 1
     - 0
   * - Router violations
     - not routed
     - 0
   * - Final setup and hold slack
     - not routed
     - +168.7 ps, +12.6 ps
