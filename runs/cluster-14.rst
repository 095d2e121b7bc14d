cluster-14: metal-only change of release 1.2 on cluster-13
==========================================================

The stage ``9_metal`` (``make metal-cluster`` in the make call of the changed levels) starts from cluster-13's
``8_eco`` database, rebuilt from the release 1.1 sources, with the tile's views taken from tile-14. Its change
(``eco/rev12/cluster.tcl``) moves bits 0 and 1 of the top's revision field from their tie cells to
``spare_revision_0`` and ``spare_revision_1``, so ``INFO`` reads 0x12 in bits 15:8. Both bit nets lost a pin,
so the router laid them again, on M1 to M4, with every other net held.

::

   metal: 2 spares taken, 2 nets changed: _11405_ _13005_
   [INFO DRT-0199]   Number of violations = 0.
   9_metal: wns 95.2 hold 13.1 tns 0.0

The tile's abstract is the same as tile-13's pin by pin, so the top's placement, pins and routing are those of
cluster-13 but for the two nets, and the DEF differs from cluster-13's in them alone. The tile's new logic is
inside the tile's macro, so the cluster's ``frozen`` check, which reads the DEF, sees only the top's two nets;
the GDS comparison with the tiles inside (``make metal-xor``) finds V1, M2, V2, M3, V3 and M4 changed, from
the tiles' wires, and every other layer equal.

At ``9_metal`` the flow's report, with the tile's 1.2 views, reads +95.2 ps setup and +13.1 ps hold in
``func``. Cluster-13's last report in ``func`` was that of ``7_final`` (+99.7 ps, +11.9 ps), before the hold
repair for ``shift`` in ``8_eco``. The spare
check passes, with every logic cell of the top within 21.48 um of a whole group, since the change takes no
spare gate there.
