signoff-12: the 1 GHz grade of release 1.3 on the link-marker sources, from a clean checkout
==========================================================================================

The release was made from a fresh clone with ``build/`` linked to an empty folder and the thread counts pinned
(eight for each layout stage of release 1.2, seven for the grade's, twelve for the sign-off command). The layouts
were built first in that clone by the steps that open ``make release-1ghz`` (``make eco-src rev13-src``, ``make
rev12-layouts`` beside ``make grade-layouts``) at f261c37. The clone then moved to 52a91b7, which adds the
grade's recording rows and changes the deep-memory derivative's scripts, documents and records, none of which
the grade's layouts read. ``make release-1ghz`` then ran in the same clone, found the layouts up to date, held
the release 1.1 and 1.2 layouts to their recorded digests, ran the sign-off command at both levels with the
release bars, ran the grade's own checks (``GRADE_OWN_CHECKS``), and built and read back the hand-off views. The
make call took 114 minutes, beside the low-power tile's recording run for its first few minutes:

.. code-block:: text

   base: the rebuilt release 1.1 layouts equal the recorded ones (4 files)
   base: the copy with a moved cell failed, as it must
   final: the rebuilt release 1.2 layouts equal the recorded ones (4 files)
   final: the copy with a moved cell failed, as it must
   SIGNOFF PASS tile_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s   (each level)
   PASS  frozen       4 of 4 items passed, 215 s   (cluster)
   spares tile: farthest logic cell 8.42 um from a whole group (plan limit 15 um, _18786_, 33 of 33 groups whole)
   spares cluster: farthest logic cell 20.88 um from a whole group (plan limit 25 um, hold8511, 63 of 63 groups whole)
   lef lec_tile: PASS, outline and 156 pins equal in build/eco/tile/results/lec_tile.lef and build/1ghz/tile/results/lec_tile.lef
   lef lec_cluster: PASS, outline and 184 pins equal in build/eco/cluster/views/lec_cluster.lef and build/1ghz/cluster/views/lec_cluster.lef
   abstract: the cluster abstract with a moved pin failed, as it must
   own checks: PASS
   readback: case values of the resolved constraints PASS
   readback: PASS

The clean run's final DEF of each level equals that of the working checkout, on which link-record wrote the rows
of ``runs/signoff.csv``, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1 GHz grade on 1.2 (signoff-06)
     - 1 GHz grade on 1.3 with the link-marker repair (signoff-12)
   * - Setup / hold, tile (sign-off, SS and FF, both modes)
     - +50.1 / +12.0 ps
     - +66.3 / +11.5 ps
   * - Setup / hold, cluster
     - +64.3 / +12.4 ps
     - +58.2 / +14.1 ps
   * - Clock-pair tables: tile alone, cluster on the tile's model, flat cluster (worst setup at SS / hold)
     - +44.8 / +12.4, +60.2 / +13.1, +5.0 / +8.8 ps
     - +59.7 / +11.7, +43.6 / +14.6, +36.1 / +11.7 ps
   * - Insertion from the ``clk_core`` port, skew within ``clk_core`` (``func``)
     - 398.9 ps, 60.9 ps
     - 409.5 ps, 40.1 ps
   * - SLVT share of the cluster's cells
     - 1.4% of 147,719
     - 3.1% of 149,862
   * - Power at the workload, tile / cluster (typical corner, estimate)
     - 17.1 / 157.1 mW
     - 17.144 / 157.77 mW
   * - Static IR drop, tile / cluster
     - 0.25% / 0.56%
     - 0.25% / 0.56%
   * - Mutants caught, all / control, tile and cluster
     - 29/30, 17/20 and 29/30, 18/20
     - 29/30, 17/20 and 29/30, 18/20

The signoff-06 column is taken from that run's record. The resolved constraints hold ``scan_en`` and ``test_mode`` at 0 in both ``func`` files and at 1 in both
``shift`` files (the cluster files the eight tile pins besides), and the read-back compared them with the written
modes.

Not run in this release: the antenna check, which the kit does not support (N/A), and the ``faults`` and
``rebuilt`` checks, for which the configurations list nothing. The layouts were built in the clone before the make
call rather than by it; the make call rebuilt nothing, as its stamps and digests show.
