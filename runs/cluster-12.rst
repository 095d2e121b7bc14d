cluster-12: frozen die, tile rows on gcell lines
================================================

cluster-11 was routed with global-route overflow allowed, because six edges stayed over capacity after every
extra iteration, each at a tile's clock pin:

::

   violation type: Horizontal congestion
           srcs: net:clknet_leaf_2_clk_core_tree3227
           comment: capacity:4 usage:3 congestion:1
           bbox = (35.3400, 125.4000) - (35.9100, 125.9700) on Layer -

The router's gcells are 0.57 um square from the die's origin. The south row of tiles stood at y = 2.7 um, so its
pin edge lay at 125.82 um, 0.15 um below the top of a gcell row. That gcell keeps only a sliver of capacity
outside the tile's obstruction, and the clock nets, which carry a double-spacing rule, need more than the sliver
to reach the pin. The north row at 310.23 um cut its gcells the same way.

The cluster's die is now a setting (``CLUSTER_DIE := 272.484 436.050``), the value that cluster-11 derived, and
the tile rows stand on multiples of 5.13 um, the least common multiple of the gcell and the row height: the
south row at 5.13 um and the north row at 307.8 um, with the band 179.55 um tall. The route stage checks that
the router's gcell is still the 0.57 um that the floorplan assumed, and the cluster routes with overflow not
allowed (``CLUSTER_ROUTE_WITH_OVERFLOW := 0``).

A first trial (build ``cx``) routed with zero overflow. The read-back of its views then showed every M7 strap
9 nm past the north and south die edges, because the grid ends straps half a rail's width past the core and
the core was the die. The core now starts two rows inside the die at both edges, an even count that keeps each
rail on its supply. The straps end 0.531 um and 435.519 um up, and the GDS and abstract lie within the die.
cluster-12 is that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-11
     - cluster-12
   * - Overflow of the first global routes, tracks on edges
     - 3420 on 2212
     - 1846 on 782
   * - Overflow after the extra iterations, both global routes
     - 6, 6
     - 0, 0
   * - Router violations at 6_2_route and 8_eco
     - 0, 0
     - 0, 0
   * - Setup and hold at 7_final, func
     - +149.5 ps, +13.6 ps
     - +104.7 ps, +11.7 ps
   * - Hold at 8_eco, shift
     - +13.6 ps
     - +11.7 ps
   * - Flat worst setup and hold (``make cluster-flat-timing``)
     - +95.3 ps, +13.1 ps (tile clk_net as clk_core)
     - +65.8 ps, +11.7 ps (tile clk_net defined)
   * - Cluster on the tile's model (``make cluster-model-timing``)
     -
     - +104.7 ps, +11.7 ps
   * - Insertion from the clk_core port, SS
     - 390.0 ps
     - 393.4 ps
   * - Skew within clk_core, at crossings
     - 56.4 ps, 41.6 ps
     - 71.0 ps, 52.9 ps
   * - SLVT share
     - 0.6% of 143,207 cells
     - 0.5% of 143,438 cells
   * - Top's cell area, utilization of top and flat cluster
     - 3,392 um2, 6.4%, 24.4%
     - 3,425 um2, 6.4%, 24.5%

The worst setup path at 7_final is the functional path from the last flop of scan chain 0,
``u_emem/rsp_payload_q[70]``, to the ``scan_out[0]`` port under its 765 ps output budget, through a hold buffer
that the shift ECO needs. Setup fell by 45 ps, which the record of sign-off figures in ``runs/signoff.csv``
follows, and stays positive in every table.
