tile-00: flow bring-up on a scratch tile
========================================

A scratch tile with the real port list, two ``fakeram_256x128``, the clock divider and bypass mux and a
ring-clock synchronizer pair (5,400 cells, 775 flops) was taken through every stage to find the flow's own
faults before the RTL was ready. Three of them changed the flow.

- Pins drawn 0.048 um wide on M5 broke the layer's width table (only 0.024, 0.12 and wider are legal) and
  left 154 router markers at the ports. Pins are now 0.024 x 0.3 um.
- Filler placement stopped on rows that hold LVT and SLVT cells (``DPL-0050 No fillers found for LVTN``).
  The fill list now holds the fillers and decaps of all three thresholds.
- The global router prints its overflow only with ``-verbose``. The routing stage now asks for it, and the
  detailed stage reads the last congestion report and stops on any overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final
   * - Router markers
     - 0
   * - Setup slack, both corners
     - +129.0 ps
   * - Hold slack, both corners
     - +15.7 ps
   * - Chains
     - 713 flops (chain 0), 60 flops (chain 1)
   * - Mean clock arrival, slow corner
     - clk_core 174.1 ps, clk_net 200.7 ps

The GDS merge and the views were written but not checked further on the scratch tile.
