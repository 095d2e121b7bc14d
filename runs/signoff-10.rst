signoff-10: release 1.3 at 850 MHz from a clean checkout
========================================================

The release was made from a fresh clone of commit 9dd1bdd, with ``build/`` linked to an empty folder and the
thread counts pinned (eight for each layout stage of release 1.2, seven for release 1.3's, twelve for the
sign-off command). The layouts were built first in that clone by the steps that open ``make release-rev13``:
``make eco-src rev13-src``, then ``make rev12-layouts`` and ``make rev13-layouts`` side by side. ``make
release-rev13`` then ran in the same clone, found the layouts up to date, held the release 1.1 and 1.2 layouts to
their recorded digests, ran the sign-off command at both levels with the release bars, ran the project's own
checks (``REV13_OWN_CHECKS``), and built and read back the hand-off views. The make call took 76.5 minutes:

.. code-block:: text

   base: the rebuilt release 1.1 layouts equal the recorded ones (4 files)
   base: the copy with a moved cell failed, as it must
   final: the rebuilt release 1.2 layouts equal the recorded ones (4 files)
   final: the copy with a moved cell failed, as it must
   SIGNOFF PASS tile_rev13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_rev13: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       18 of 18 items passed (each level)
   PASS  frozen       4 of 4 items passed (cluster)
   abstract: the cluster abstract with a moved pin failed, as it must
   own checks: PASS
   readback: case values of the resolved constraints PASS
   readback: PASS

The clean run's final DEF of each level equals that of tile-34 and cluster-35, on which rev13-record wrote the
rows of ``runs/signoff.csv``, byte for byte, so the figures below are those of ``runs/rev13-record.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-05)
     - Release 1.3 (signoff-10)
   * - Setup / hold, tile (sign-off, SS and FF, both modes)
     - +110.5 / +11.4 ps
     - +166.5 / +12.4 ps
   * - Setup / hold, cluster
     - +96.5 / +11.1 ps
     - +97.7 / +11.0 ps
   * - Clock-pair tables: tile alone, cluster on the tile's model, flat cluster
     - +95.9 / +10.2, +95.2 / +13.1, +44.7 / +11.8 ps
     - +142.5 / +12.6, +92.6 / +10.7, +61.8 / +10.7 ps
   * - Insertion from the ``clk_core`` port, skew within ``clk_core``
     - 388.9 ps, 68.8 ps
     - 389.3 ps, 53.1 ps
   * - SLVT share of the cluster's cells
     - 0.6%
     - 0.6% of 146,868
   * - Power at the workload, tile / cluster (typical corner, estimate)
     - 15.758 / 145.143 mW
     - 15.705 / 144.707 mW
   * - Static IR drop, tile / cluster
     - 0.22% / 0.52%
     - 0.19% / 0.52%
   * - Mutants caught, all / control, tile and cluster
     - 29/30, 17/20 and 29/30, 18/20
     - 29/30, 17/20 and 29/30, 18/20

The resolved constraints of the hand-off hold each mode's case values: ``scan_en`` and ``test_mode`` at 0 in both
``func`` files and at 1 in both ``shift`` files, and the cluster files the eight tile pins besides. The read-back
compared them with the written modes.

Not run in this release: the antenna check, which the kit does not support (N/A), and the ``faults`` and
``rebuilt`` checks, for which the configurations list nothing. The layouts were built in the clone before the make
call rather than by it; the make call rebuilt nothing, as its stamps and digests show.
