rev13-record: recording sign-off runs of release 1.3 at 850 MHz
=================================================================

Whole sign-off runs with ``--record`` of ``tile_rev13`` and then ``cluster_rev13``, one after the other, on the
layouts tile-34 and cluster-35, which ``make GRADE=rev13 tile cluster-tile-views cluster cluster-views`` built at 7
threads from the sources of commit 708360b (``eco/rev13`` on release 1.2's sources). They wrote release 1.3's rows
of ``runs/signoff.csv``. The bench is that of commit 5a318c8, whose stop procedure waits for a running tile that
is behind the stopped ones.

::

   SIGNOFF PASS tile_rev13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_rev13: 30 passed; not applicable: antenna, rebuilt, faults, record

An earlier whole run of ``tile_rev13`` on the same layout, with the bench of commit 708360b, was stopped after 26
checks had passed, because the bench's stop procedure was then changed (six-processor bench check bp613), and was
made again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-05)
     - Release 1.3 (rev13-record)
   * - Tile setup / hold, SS and FF, both modes
     - +110.5 / +11.4 ps
     - +166.5 / +12.4 ps
   * - Cluster setup / hold
     - +96.5 / +11.1 ps
     - +97.7 / +11.0 ps
   * - Tile cells at synthesis
     - 13,590
     - 13,622
   * - Tile power at the workload, typical corner (estimate)
     - 15.758 mW
     - 15.705 mW
   * - Cluster power at the workload, typical corner (estimate)
     - 145.143 mW
     - 144.71 mW
   * - Static IR drop, tile / cluster
     - 0.22% / 0.52%
     - 0.19% / 0.52%
   * - Mutants caught, all / control, tile
     - 29 / 17 (of 30 / 20)
     - 29 / 17
   * - Mutants caught, all / control, cluster
     - 29 / 18
     - 29 / 18

The tile's mutant survivors are of the kinds that release 1.2 left (``runs/signoff-05.rst``): 11 (a divider gate's
test pin held at 0), 98 (response-ready inverted), 107 (the cycle counter's bit 15) and 108 (the ring's gap
decode). The cluster's are 16 (a divider's clear term), 93 and 105 (the net edge as the condition of a tile's
response data and receive-ready loads), also of release 1.2's kinds. The cluster's ``frozen`` check found no change
of pins, pin order, outline or ports against release 1.2's final DEF, and its DRC deck ran on 247 of 1,232
windows, as for every block.

The project's own checks of the same layouts (``make GRADE=rev13 own-checks`` with ``REV13_OWN_CHECKS``) passed:
floorplan and scan check of the tile, the three slack tables, scan shift through every chain, divider phase,
four-state reset, clock and area targets, spare cells, the abstracts against release 1.2's and cells by Vt class.

Not run: the release run ``make release-rev13`` from a clean checkout, and the hand-off and read-back of 1.3.
