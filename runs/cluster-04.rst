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

Sign-off's runs on this layout, with the try configuration of build/cluster/try (the locked limits plus the
three entries that the status notes name):

::

   PASS  slack        36 of 36 items passed, 100 s
   PASS  clocks       22 of 22 items passed, 311 s
   PASS  constrained  19 of 19 items passed, 311 s
   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  sdc          21 of 21 items passed, 312 s
   PASS  routing      6 of 6 items passed, 332 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  macros       11 of 11 items passed, 99 s

Placement first failed its legality item on the 13 cells of the small placement region beside the clock
pin and on 7 bypass delay cells (DPL-0008), as read back from the DEF. The ECO stage now removes the
placement regions before its last legalization, since they only guide placement; placement then passed
(4 of 4 items).
