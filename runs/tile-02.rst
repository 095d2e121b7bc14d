tile-02: lower placement density
================================

With the placement density at 0.55 the global route has no overflow. Setup slack after global routing fell
from +19.4 ps to -2.6 ps, but every failing path is the same kind: ``tile_id`` into the ring node's
registers on ``clk_ring``, held by the 1,176.5 ps bound on core-to-ring crossings. The port carried the
full 706 ps outside delay of the core inputs on top of the mean clock arrival, which leaves nothing for the
comparison logic. The worst ``clk_core`` path had +152 ps.

::

   Startpoint: tile_id[0] (input port clocked by clk_core)
   Endpoint: u_ring_node/index_q[5]$_DFFE_PP_
                           706.00  924.88 ^ input external delay
                                    -2.58   slack (VIOLATED)

``tile_id`` is tied off at the cluster, so it now has no outside delay in both modes (tile-03).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-01
     - tile-02
   * - Placement density
     - 0.62
     - 0.55
   * - Overflow after global routing
     - 2
     - 0
   * - Setup slack after global routing
     - +19.4 ps
     - -2.6 ps
   * - Worst clk_core slack after global routing
     - not read
     - +152.6 ps
   * - Hold slack after global routing
     - +10.6 ps
     - +11.7 ps
