tile-08: RTL without the tile's divider
=======================================

The RTL changed under the flow: ``lec_tile`` no longer holds ``u_clock_div``, and the flit logic runs on
``clk_core`` enabled by the net phase register. The netlist therefore has no clock mux, and the first run on
it stopped in the floorplan, where the SDC created ``clk_net`` on a pin that no longer exists.

::

   [ERROR STA-7606] create_generated_clock: it names no pin.

The constraints now create ``clk_net`` only where ``u_clock_div/u_mux/u_gate/Y`` exists, and the clock tree
script splits the root for the divider and builds a tree below the mux only where it finds them; without
them the core tree starts at the port. The tile then ran to GDS and views with no overflow and no router
marker. Sign-off's early run passes every item but one: the locked limits name ``clk_net`` for the tile,
and no clock of that name is left.

::

   fail unmatched: 1 tighter limits bind nothing ...: [[timing.clock]] clk_net matches no clock

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-07
     - tile-08
   * - Cells after synthesis
     - 13,604
     - 13,558
   * - Final setup and hold slack
     - +148.1 ps, +11.1 ps
     - +130.5 ps, +10.8 ps
   * - Router violations
     - 0
     - 0
   * - clk_core insertion and skew, func, slow
     - 215.8 ps, 11.9 ps
     - 208.4 ps, 16.0 ps
   * - Supply drop VDD / VSS
     - 0.62% / 0.53%
     - 0.62% / 0.70%
   * - Utilization at the floorplan and at the end
     - 47.8%, 51.1%
     - 48.0%, 51.3%

Whether the tile keeps a divider is not settled here; the flow builds either RTL.
