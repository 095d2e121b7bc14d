signoff-11: release 1.3 at 850 MHz on the link-marker sources, from a clean checkout
====================================================================================

The release was made from a fresh clone of commit bd4871e, with ``build/`` linked to an empty folder and the
thread counts pinned (eight for each layout stage of release 1.2, seven for release 1.3's, twelve for the
sign-off command). The layouts were built first in that clone by the steps that open ``make release-rev13``
(``make eco-src rev13-src``, ``make rev12-layouts``, ``make rev13-layouts``), at abaee78 and, for the cluster from
its floorplan on, at c94feeb; the clone then moved to bd4871e, which changes records and documents only. ``make
release-rev13`` then ran in the same clone, found the layouts up to date, held the release 1.1 and 1.2 layouts to
their recorded digests, ran the sign-off command at both levels with the release bars, ran the project's own
checks (``REV13_OWN_CHECKS``), and built and read back the hand-off views. The make call took 103.7 minutes,
beside the CI run ci-11:

.. code-block:: text

   base: the rebuilt release 1.1 layouts equal the recorded ones (4 files)
   base: the copy with a moved cell failed, as it must
   final: the rebuilt release 1.2 layouts equal the recorded ones (4 files)
   final: the copy with a moved cell failed, as it must
   SIGNOFF PASS tile_rev13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_rev13: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       18 of 18 items passed (each level)
   PASS  frozen       4 of 4 items passed (cluster)
   spares cluster: PASS
   own checks: PASS
   readback: case values of the resolved constraints PASS
   readback: PASS

The clean run's final DEF of each level equals that of the working checkout, on which link-record wrote the rows
of ``runs/signoff.csv``, byte for byte (the tile's also gives signoff-10's figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 before the repair (signoff-10)
     - Release 1.3 (signoff-11)
   * - Setup / hold, tile (sign-off, SS and FF, both modes)
     - +166.5 / +12.4 ps
     - +166.5 / +12.4 ps
   * - Setup / hold, cluster
     - +97.7 / +11.0 ps
     - +128.6 / +10.8 ps
   * - Clock-pair tables: tile alone, cluster on the tile's model, flat cluster (worst setup at SS / hold)
     - +142.5 / +12.6, +92.6 / +10.7, +61.8 / +10.7 ps
     - +142.5 / +12.6, +128.5 / +12.2, +71.6 / +11.1 ps
   * - Insertion from the ``clk_core`` port, skew within ``clk_core``
     - 389.3 ps, 53.1 ps
     - 398.2 ps, 64.9 ps
   * - SLVT share of the cluster's cells
     - 0.6% of 146,868
     - 0.6% of 146,784
   * - Power at the workload, tile / cluster (typical corner, estimate)
     - 15.705 / 144.707 mW
     - 15.705 / 144.723 mW
   * - Static IR drop, tile / cluster
     - 0.19% / 0.52%
     - 0.19% / 0.52%
   * - Mutants caught, all / control, tile and cluster
     - 29/30, 17/20 and 29/30, 18/20
     - 29/30, 17/20 and 29/30, 18/20

The cluster's spare check passed at 21.51 um, the resolved constraints hold ``scan_en`` and ``test_mode`` at 0 in
both ``func`` files and at 1 in both ``shift`` files (the cluster files the eight tile pins besides), and the
read-back compared them with the written modes.

Not run in this release: the antenna check, which the kit does not support (N/A), and the ``faults`` and
``rebuilt`` checks, for which the configurations list nothing. The layouts were built in the clone before the make
call rather than by it; the make call rebuilt nothing, as its stamps and digests show.
