cluster-08: a buffer on every input port after repair
======================================================

Sign-off's electrical check failed on cluster-07 for one port:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_link_n

Placement had buffered ``rst_link_n`` with a repair buffer (``rebuffer10``), so the port-buffer step saw a
buffer there and added none, and setup repair in the clock-tree stage then removed ``rebuffer10`` as a
needless buffer. The ECO stage now buffers again every input port that drives logic directly after its hold
repair, and it buffered ``rst_link_n`` alone. Only the ECO stage and the GDS ran again.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-07
     - cluster-08
   * - Hold at 8_eco, shift
     - +14.2 ps
     - +14.2 ps
   * - Sign-off electrical
     - 12 of 13
     - 13 of 13
   * - Sign-off setup, hold (logic, timing, layout and decks groups)
     - +83.8 ps, +13.9 ps
     - +83.8 ps, +13.9 ps
   * - Flat worst setup, worst hold
     - +43.2 ps, +10.6 ps
     - +43.3 ps, +10.6 ps

In that sign-off run every check of the logic, timing, layout and decks groups passed (DRC in 853 s on 247 of
1,232 windows); power, IR drop and the goals waited for the workload, and levels for the tile's whole run.
