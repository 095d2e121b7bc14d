cluster-02: shift mode, bypass delays and the shift-mode ECO
============================================================

The sign-off early run on cluster-01 and a first look at shift mode showed four faults.

- In func the scan ports had no port delay, and the crossbar's boundary registers behind each tile's
  ``net_tx_data[8]`` were unconstrained endpoints, since the tile ties that pin high and its timing view
  marks it constant. The func constraints now give the scan ports the budget of their clock's port group,
  and both modes hold ``u_tile_*/net_tx_data[8]`` at 1 by case analysis.
- In shift ``clk_link_out`` was an unconstrained output. It is now a generated clock at its pin in shift too.
  Timing it as data against clk_core was tried first: its hold then missed by 13 ps at the fast corner, and
  padding the port fixed shift but broke the east outputs' hold in func by 5 ps.
- Each clock mux's bypass input reached the mux about 60 ps before the divided clock at the slow corner,
  so in shift the divided trees ran early (R13). The clock step now puts delay buffers in front of the
  mux's test input until the two arrive within 10 ps of each other.
- The layout stages never see shift mode, so hold in shift went unrepaired: the flat shift run missed
  hold where the east and west input registers and the scan paths meet the shifted mean arrival. A new
  stage, 8_eco, repairs hold on the routed design with the shift constraints. The flat timing checks func
  after it.

::

   clock: u_clock_reset/u_net_div/u_mux/u_gate bypass delayed by 3 buffers, 101.0 ps to 158.1 ps, divider 167.2 ps
   clock: clk_link held back by 2 buffers, mean arrival 401.6 ps to 433.2 ps, clk_core 434.0 ps
   8_eco_before: wns 2577.6 hold -1.3 tns 0.0
   [INFO RSZ-0032] Inserted 902 hold buffers.
   8_eco: wns 2577.6 hold 10.4 tns 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-01
     - cluster-02
   * - Flat worst setup, worst hold
     - +131.7 ps, +4.6 ps
     - +44.5 ps, +12.3 ps
   * - Skew within clk_core, shift
     - 75.6 ps
     - 80.0 ps
   * - Worst crossing skew, shift
     - 52.2 ps
     - 52.3 ps
   * - Insertion, func
     - 420.8 ps
     - 417.3 ps
   * - Router violations at 8_eco
     - (no 8_eco)
     - 0
   * - Static drop estimate, VDD and VSS
     - (not run)
     - 0.95%, 1.43%

The shift skew of 80 ps lies inside the tiles (u_tile_7's net port at 301 ps against u_tile_6's window at
381 ps): the tile's own bypass delay is as fast as the cluster's was. The west input path now has
+44.5 ps of setup in the flat run, where the mean arrival includes the tiles' registers and the ECO's hold
buffers sit on the path.

The drop estimate feeds each net where the chip's M8 straps would cross the cluster's M7 straps, every
21.6 um, with the planned 30 mW per tile and 2.5 mW per memory. At 43.2 um it read 2.42% and 5.18%, since
the estimate draws each tile's current at one point.

The own checks were seen to fail on bad inputs: ``make cluster-flat-timing`` with a missing tile SPEF
(every session stops with ``flat: missing build/cluster/tile/missing.spef``, slack table FAIL), and
``make cluster-clock-checks`` on the scratch tile's netlist, whose trees are not balanced (skew within
clk_net 193.4 ps, crossings 201.5 ps, FAIL).
