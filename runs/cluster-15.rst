cluster-15 to cluster-20: the cluster at 1 GHz
==============================================

cluster-14, the signed-off 1.2 cluster, was timed at 1 GHz by static timing alone with the grade's constraints
(``make grade-paths-rev12``, flat with tile-14's netlist). Flat, 189 endpoints missed setup at SS. Besides the
tiles' own misses (tile-15's record), three classes missed: the west ports (``west_in_valid`` into the west
gearbox, -41.5 ps), the crossings into ``clk_net`` (the ring master's mask into the memory block's first stage,
-39.2 ps) and the scan input into tile 0 (-37.0 ps). The crossbar and the band met. On tile-14's timing model
the cluster's boundary paths met by 13.5 ps, and only the crossings missed (-39.2 ps). Hold at FF met by 11.8 ps.

cluster-15 lays the cluster out again with ``make GRADE=1ghz cluster`` on tile-15's views. On the tile's model it
met at every stage (``7_final: wns 52.6 hold 11.5``, ``8_eco: hold 13.4``) and in every clock pair (``make
cluster-model-timing``, +19.6 ps setup and +13.4 ps hold), the crossings included. Flat, two
west inputs missed:

::

   slack table: negative slack -19.3 ps for clk_core -> clk_core setup in func_slow at u_west_gearbox/in_data_q[0]$_DFF_P_/D

Cause
-----

Each west input carried three RVT hold cells from the hold repair after the tree and a fourth from the shift
stage, 170 ps at SS on ``west_in_data[0]``, where hold at FF needs about 40 ps after the port buffer. The west
registers' clock arrives at 297.7 ps at SS and 207.2 ps at FF, while the flat mean arrival that the west budget
counts from is 376.6 ps and 188.9 ps. The top's tree is LVT and the tiles' trees RVT, and RVT slows down more at
SS, so the west registers are 79 ps early at SS and 18 ps late at FF. A later clock would need more hold cells
at FF than it gains at SS.

Attempts
--------

1. cluster-16: the top's clock tree in RVT (buffers and delay cells). The registers stayed 61 ps early at SS, each
   west input took six hold cells, and the flat worst fell to -33.3 ps. The tree went back to LVT.
2. cluster-17: a stage on the routed layout (``7_trim``) that takes the hold cells off each west input and puts
   back the fewest SLVT cells that give hold 18 ps at FF (the flow's 10 ps margin and 8 ps for the shift
   mode). The shift stage's hold repair then resized the new cells to RVT and buffered their nets again,
   though they met hold there by 15 to 23 ps, so the stage holds the cells and the nets of each trimmed path.
   Flat worst setup +13.7 ps.
3. cluster-18 to cluster-20. The pin placer had moved 174 of the 184 pins against release 1.2, so the
   floorplan now places every signal pin from a table of the 1.2 final DEF. The trim now follows the worst
   path through logic, which also catches ``west_out_credit``'s hold cell behind its gate. With the pins back,
   the scan input's path into tile 0 missed by 17.3 ps (cluster-18). The cluster's repairs keep 50 ps of setup
   margin, the gap between the flat mean arrival and the top's own (cluster-19, -13.6 ps), and tile-16 trims
   the tile's scan input, which holds most of that path's delay (cluster-20).

::

   floorplan: 182 pins placed as in flow/1ghz/cluster/pins.tsv
   7_final: wns 57.8 hold 11.7 tns 0.0
   trim: 58 cells taken out of 18 inputs, 110 put in
   8_eco: wns 2669.4 hold 13.1 tns 0.0
   worst setup                                   5.0        138.9       2628.7       3015.5
   worst hold                                   30.4          8.8         24.1         12.4

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-14 at 1 GHz (timing only)
     - cluster-15
     - cluster-16
     - cluster-17
     - cluster-20
   * - Flat worst setup at SS / hold at FF
     - -75.3 / +11.8 ps
     - -19.3 / +12.4 ps
     - -33.3 / +12.4 ps
     - +13.7 / +12.4 ps
     - +5.0 / +8.8 ps
   * - Worst west input, flat
     - -41.5 ps
     - -19.3 ps
     - -33.3 ps
     - +13.7 ps
     - +5.0 ps (``west_out_credit``)
   * - Cluster on the tile's model, worst setup / hold
     - -39.2 / +13.1 ps
     - +19.6 / +13.4 ps
     - (not run)
     - +52.6 / +13.4 ps
     - +60.2 / +13.1 ps
   * - Pins equal to release 1.2's
     - yes
     - no (174 moved)
     - no
     - no
     - yes

Global routing had no overflow in any of them, and on cluster-20 the detailed route, the hold-cell stage and the
shift stage each ended with no violation. The cluster on the tile's model meets by far more than flat, because the model and the top's
own registers share one mean arrival.
