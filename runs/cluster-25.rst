cluster-25 to cluster-27: the six-processor cluster
===================================================

Each run builds the derivative's cluster with ``make GRADE=p6 cluster-tile-views cluster cluster-views`` on the
views of one tile run, and the own checks with ``GRADE=p6`` on it.

cluster-25 took tile-26's views. The floorplan is release 1.2's at the derivative's tile pitch
(``flow/p6/cluster/floorplan.tcl``), with the pins of release 1.2's table moved with their edges:

::

   floorplan: tile 73.764 x 145.260 um, die 317.412 x 507.870 um, band 208.710 um tall, channels 5.724 um, rows on 5.130 um
   floorplan: 182 pins on release 1.2's sides and order, moved 36.708 um north and the ring 22.464 um east

Synthesis of the top gave 15,532 cells (4,534 registers). Global route had no overflow, and the routed top met
timing (``7_final: wns 80.5 hold 11.3``). The sign-off command's layout and timing checks (``--only``, 17 checks)
passed, setup +103.7 ps and hold +11.6 ps. The flat cluster had +56.8 ps of setup at SS, clock insertion
454.7 ps and 68.4 ps of skew within ``clk_core``.

cluster-26 took tile-27's views (ring node at the south edge) and met timing with +98.7 / +12.9 ps.

cluster-27 took tile-31's views and is the derivative's cluster (build of 912229b, the same layouts at b7fe0bb):

::

   7_final: wns 93.3 hold 12.1 tns 0.0
   Total         14406002        632896            4.39%             0 /  0 /  0
   clocks: insertion from clk_core, func                   481.8 limit  710.0 PASS
   clocks: skew within clk_core, func                       81.4 limit  100.0 PASS
   clocks: skew at crossings clk_net -> clk_core, func      51.8 limit  100.0 PASS
   spares cluster: farthest logic cell 21.66 um from a whole group (plan limit 25 um, 77 of 77 groups whole)
   vt: cluster with 8 tiles: 193363 logic cells, RVT 186443, LVT 5771, SLVT 1149 (0.6%)
   outline: PASS
   pin order: PASS

The flat cluster keeps +17.4 ps of setup at SS, into ``u_west_gearbox/in_valid_q`` from the west port, whose
765 ps input budget leaves room for little more than the flop and its wire; the cluster on the tile's model keeps
+75.8 ps. Release 1.2's flat figure was +44.7 ps; the path's clock and data parts were not taken apart here.
Both slack tables have no negative entry.
