cluster-04: a buffer at the clock input, and faster tree cells
==============================================================

Sign-off's timing group on cluster-03 passed slack, corners, parasitics, electrical, constrained,
exceptions and sdc, and failed one item of clocks in each mode:

::

   fail tree/func: clk_core: drives 3 registers with no tree between

The three registers are the divider flops, which hang on the clock port's own net ahead of the root
buffer. A buffer now stands beside the clk_core pin; the dividers, the bypass delays and the core tree's
root buffer all hang on its net, so the dividers still start ahead of the first tree buffer.

In the first run with that buffer the tree builder put BUFx4 cells into the clk_net tree (one level took
68.6 ps), the tree came out at 510 ps, and the other trees of the family were held back to it. Insertion
rose to 517 ps, the tiles' clock pins to 330 ps, and the west input path missed setup by 13.6 ps in the
flat run. The tree cells are now BUFx6f, BUFx8 and BUFx12f.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-03
     - port buffer, BUFx4 allowed
     - cluster-04
   * - Latest tree, mean at 5_cts (slow)
     - 423.4 ps
     - 510.5 ps
     - 443.6 ps
   * - Insertion, func
     - 419.4 ps
     - 516.7 ps
     - 436.2 ps
   * - Latest tile clock pin
     - (not measured)
     - 330.2 ps
     - 247.8 ps
   * - Flat worst setup, worst hold
     - +62.1 ps, +10.8 ps
     - -13.6 ps, +10.7 ps
     - +67.5 ps, +10.8 ps
   * - Skew within clk_core, func and shift
     - 48.2 ps, 48.2 ps
     - 60.6 ps, 63.7 ps
     - 61.8 ps, 61.8 ps
   * - Worst crossing skew, func and shift
     - 33.2 ps, 31.0 ps
     - 55.8 ps, 50.8 ps
     - 41.2 ps, 45.2 ps

Setup and hold at 7_final are +37.8 ps and +13.3 ps; 8_eco added 520 hold buffers for shift and ends at
+13.3 ps; the router left no violation after either stage. The drop estimate is unchanged (0.78% VDD,
1.38% VSS).
