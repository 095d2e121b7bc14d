signoff-08: the six-processor derivative from a clean checkout
==============================================================

``make release-p6`` ran once from a fresh clone of commit eadd541, with ``build/`` empty and the thread counts
pinned (eight for each layout stage of release 1.2, seven for the derivative's, twelve for the sign-off
command). It made release 1.2's sources and the derivative's three patches on them, rebuilt the release 1.2
layouts in one make call and the derivative's layouts in another beside it, held the 1.2 layouts to their
recorded digests, ran the sign-off command on both levels of the derivative with the release bars, ran the
project's own checks, and built and read back the hand-off views. It took 73 minutes:

.. code-block:: text

   base: the rebuilt release 1.1 layouts equal the recorded ones (4 files)
   base: the copy with a moved cell failed, as it must
   final: the rebuilt release 1.2 layouts equal the recorded ones (4 files)
   final: the copy with a moved cell failed, as it must
   SIGNOFF PASS tile_p6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_p6: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed (each level)
   PASS  power        4 of 4 items passed (tile 23.298 mW, cluster 205.858 mW, sustained window)
   check: 0 failure(s)
   outline: PASS
   outline: the cluster with a tile moved failed, as it must
   pin order: PASS
   pin order: the table with clk_ring moved failed, as it must
   loop: loop_write   write side from _32543_/B at 761.9 ps: 231.2 of 993.1 ps (23%)
   own checks: PASS
   readback: PASS

The layouts are tile-31 and cluster-27: the clean run's final DEF of each level equals that of the build on which
the configurations were recorded, byte for byte.

Against release 1.2
-------------------

Release 1.2's figures are signoff-05's, its power over the sustained window power-sustained's. Cells are logic
cells of the final netlists (``make GRADE=p6 p6-vt-table``; release 1.2's from signoff-06's table).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-05)
     - Six-processor derivative (signoff-08)
   * - Processors per tile, evaluations per ``clk_core`` cycle in a cluster
     - 4, 32
     - 6, 48
   * - Cells per tile, in the top, in all (requirements: about 191,000)
     - 15,498, 22,634, 146,618
     - 21,377, 22,347, 193,363
   * - SRAM macros
     - 20 (two per tile, four in the top)
     - 28 (three per tile, four in the top)
   * - Tile die, cluster die
     - 62.532 x 123.120 um (7,698.9 um2), 272.484 x 436.050 um (118,817 um2)
     - 73.764 x 145.260 um (10,715 um2), 317.412 x 507.870 um (161,204 um2)
   * - Tile utilization: floorplan, placement, after layout with the spares
     - 47.6%, 50.9%, 52.1%
     - 48.1%, 52.3%, 54.1%
   * - Setup / hold, tile (sign-off, SS and FF, both modes)
     - +110.5 / +11.4 ps
     - +103.6 / +13.4 ps
   * - Setup / hold, cluster
     - +96.5 / +11.1 ps
     - +80.4 / +11.8 ps
   * - Clock-pair tables: tile alone, cluster on the tile's model, flat cluster
     - +95.9 / +10.2, +95.2 / +13.1, +44.7 / +11.8 ps
     - +93.5 / +13.8, +75.8 / +12.1, +17.4 / +12.1 ps
   * - Insertion from the ``clk_core`` port, SS
     - 388.9 ps
     - 481.8 ps
   * - Skew within ``clk_core``, at crossings
     - 68.8 ps, 49.9 ps
     - 81.4 ps, 51.8 ps
   * - Cells of the cluster with its tiles: RVT, LVT, SLVT (share)
     - 141,292, 4,486, 840 (0.6%)
     - 186,443, 5,771, 1,149 (0.6%)
   * - Static IR drop, tile / cluster
     - 0.22% / 0.52%
     - 0.25% / 0.65%
   * - Spares: tile groups and farthest logic cell, top groups and farthest
     - 20 groups, 16.41 um (after the change); 21.48 um
     - 32 groups, 10.56 um; 77 groups, 21.66 um
   * - Global-route overflow, router violations, both levels
     - 0, 0
     - 0, 0
   * - Power over the sustained window, tile / cluster, typical corner (estimate)
     - 15.906 / 146.600 mW (power-sustained)
     - 23.298 / 205.858 mW
   * - Mutants caught, all / control: tile, cluster
     - 29 / 17, 29 / 18
     - 29 / 17, 29 / 18
   * - Bench runs, total time (40 s wanted)
     - (not recorded in signoff-05)
     - 39.9 s (tile run, beside the cluster's layout), 32.0 s (cluster run)

Of the derivative's power, the specification's SRAM figures are 12 mW per tile (three at 4.0 mW) and 10 mW in
the top. Beyond them the tile takes 7.308 mW in its three instruction SRAMs' models, 2.639 mW in registers,
1.056 mW in the clock tree and 0.294 mW in other logic; the top alone 9.471 mW (``scripts/power_table.py`` on the
recording runs, whose totals equal these). The cluster is 19.471 + 8 x 23.298 = 205.86 mW.

The hand-off's timing models read back as release 1.2's do: the tile's within 0.9 ps (SS) and 0.3 ps (FF), the
cluster's within 53.6 ps and 29.0 ps, pessimistic, on the east ports, where the model relates them to
``clk_core``.

Surviving mutants
-----------------

Tile 11 (the divider gate's test pin held at 0), 99 (``rsp_ready_q`` inverted), 107 (the cycle counter's bit 15)
and 108 (the ring node's gap decode); cluster 17 (a divider's clear term), 93 and 109 (the net edge as the
condition of a tile's response data and receive-ready loads). They are the kinds that release 1.2 left
(``runs/signoff-05.rst``), and the bench patch's added program (run ``reset_ring``) caught the derivative's other
survivors of the first function runs: tile 2, 20, 29 and cluster 6, 7, 25.

Not run here
------------

CI, which ran on the same commit separately (``runs/ci-07.rst``), and the release builds' sustained power
analyses (power-sustained).
