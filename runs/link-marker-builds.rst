link-marker-builds: every build laid out on the link-marker sources
====================================================================

Every build was laid out on the sources of commit abaee78 (release 1.3 with the link-marker repair), each with
its own settings and thread counts (``make GRADE=rev13|1ghz|lp|p6|dm tile cluster-tile-views cluster
cluster-views``), in a build folder that started empty. The repair changes only the cluster top's RTL, so the
tiles were laid out from inputs whose content is that of their earlier layouts; the release tile's sign-off run
(below) gave exactly the figures that signoff-10 recorded for it. The figures are the flow's own at the stage
named (worst setup / hold slack, slow and fast corners), not sign-off figures; the spare check is the project's
own (``make GRADE=... spare-check``).

.. list-table::
   :header-rows: 1

   * - Build
     - Cluster layout
     - Cluster setup / hold (7_final)
     - Overflow, router violations
     - Spare check, cluster (limit 25 um)
     - Bench check of the cluster
   * - 1.3 at 850 MHz
     - cluster-42 (commit abaee78), cluster-45 (c94feeb)
     - +129.9 / +11.3 ps, then +128.5 / +12.2 ps
     - 0, 0 (both)
     - cluster-42 FAIL 34.26 um, cluster-45 PASS 21.51 um
     - link (``runs/link-marker.rst``): 16 of 16
   * - 1 GHz grade
     - cluster-43
     - +43.5 / +10.4 ps (the grade's trim stage follows: +43.6 / +10.4 ps)
     - 0, 0
     - PASS 20.88 um
     - the release's bench (link)
   * - Low-power build
     - cluster-44
     - +46.7 / +10.2 ps
     - 0, 0
     - PASS (tile and cluster)
     - not run on its own cluster; its patch leaves the bench as it is
   * - Six-processor derivative
     - cluster-46
     - +111.5 / +11.3 ps
     - 0, 0
     - PASS 21.50 um (tile 10.56 um)
     - bp614: 16 of 16 (twelve runs 82 s together, beside other runs)
   * - Deep-memory derivative
     - cluster-47, not made
     - global route: +149.5 / +12.0 ps
     - 1 track on 1 gcell edge after repair; detailed routing not started
     - not run
     - bdm14: 16 of 16 after the mend below (twelve runs 64 s together)

Release 1.3 at 850 MHz
----------------------

cluster-42 failed the spare check: ``u_east_gearbox/rx_word_q[2][61]`` stood 34.26 um from the nearest whole
spare group, because placement after the spares had moved logic into empty grid squares, as in the low-power and
six-processor clusters of runs rev13-signoff. Release 1.3's cluster took the 1 GHz grade's design scripts, which
are held to their digests, so it now has scripts of its own (``flow/rev13/cluster/``) that source the grade's and
add ``flow/lib/spare_neighbors.tcl`` at placement (commit c94feeb). cluster-45, laid out with them, passes at
21.51 um with 63 whole groups. Its final DEF was built twice, in the working checkout and in a clean clone, and
the two are equal.

Deep-memory derivative
----------------------

The first bench check of the derivative did not build: its bench patch reset ``east_marker_parity``, which the
repaired bench no longer has, in its own link reset task. The patch now sets ``east_marker_again`` there, as the
release bench's link reset does, and the second check (bdm14) passed 16 of 16.

The cluster's global route ended with one gcell edge on M6 over its capacity by one track, at (213.75, 201.78) um,
after the repairs of that stage: the nets there are two east inputs (``east_in_data[0]``, ``east_in_data[32]``),
the buffers that repair put on such inputs, and two nets of the east gearbox. Before the repairs the route had no
overflow. The flow stops a route with overflow ahead of detailed routing, so the layout is not made. One trial
with M6's capacity adjustment at 5% instead of 10% gave the same overflow and was set aside; its database stays
in the build folder only. The cause at that point, and its remedy, are open.
