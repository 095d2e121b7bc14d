cluster-07: the top's scan flops after the tiles
=================================================

Sign-off's equivalence checks (``equiv`` and ``rtl``) compare the tiles' input pins as macro inputs. In
cluster-06 the top's own scan flops stood between ``scan_in`` and ``u_tile_0``, so the tile's scan inputs
differed from the RTL, which threads ``scan_in`` straight into ``u_tile_0``:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail macros: 2 of 956 macro inputs differ from the synthesised netlist: u_tile_0/scan_in[0], u_tile_0/scan_in[1]

The stitch now leaves every tile pin as the RTL connects it and appends the top's flops behind
``u_tile_7/scan_out``, ending at the scan output port. The chains keep their lengths (19,608 and 633) and
pass the scan shift simulation. The cluster's own [[crossing]] entries (resets, the ring master's handshake)
were added in the same step, after which ``crossings`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-06
     - cluster-07
   * - Setup and hold at 7_final, func
     - +77.4 ps, +11.5 ps
     - +137.6 ps, +10.0 ps
   * - Flat worst setup, worst hold
     - +54.3 ps, +10.6 ps
     - +43.2 ps, +10.6 ps
   * - Insertion from the clk_core port, SS
     - 423.7 ps
     - 395.0 ps
   * - Skew within clk_core, func
     - 37.3 ps
     - 51.1 ps
   * - Router violations, global-route overflow
     - 0, 0
     - 0, 0
