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
     - cluster-47 not made (abaee78); cluster-48 (the commit that adds the strip below)
     - cluster-47 at global route: +149.5 / +12.0 ps; cluster-48: +120.7 / +10.2 ps
     - cluster-47: 1 track on 1 gcell edge after repair, detailed routing not started; cluster-48: 0, 0
     - cluster-48: PASS 22.81 um (tile 10.52 um)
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
overflow. The flow stops a route with overflow ahead of detailed routing, so the layout (cluster-47) was not made.
One trial with M6's capacity adjustment at 5% instead of 10% gave the same overflow and was set aside.

The cause: 131 of the 132 cells on the east port nets stood at x = 210 to 220 um, west of the east bank SRAM
(x = 214.5 to 234.8 um), while the east pins stand at the die edge (x = 272.4 um) and the east gearbox's logic
east of the SRAM. The port buffers that placement adds stay in no group, and the legalizer keeps such cells out
of every region; east of that SRAM each row lies in the east gearbox's region or the east port's, so the
legalizer put each port buffer at the nearest free row, west of the SRAM (``input2943`` at x = 211.8 um right
after the buffers were added). Each east port net then crossed the SRAM twice, on M6, the only horizontal layer
over it, and repair added buffer chains to those long nets at the SRAM's west edge. The tightest area of the
route lay over that SRAM, at 121% of what detailed routing can fill.

The remedy: the east port region leaves a strip of 2 um along the east die edge to the port buffers
(``DM_PORT_BUFFER_STRIP`` in ``flow/dm/settings.mk``, applied in ``flow/dm/cluster/regions.tcl``); the port
registers keep the other 14 um of the region. cluster-48, laid out with it from the floorplan on, routed with 0
overflow before and after the repairs, its tightest area at 84% (over the north tile strip, away from the SRAMs),
M6 demand of 131,415 against 169,907 and a global route of 370,215 um against 406,696 um; the repairs added
1,992 buffers (3,291 before) and 816 hold buffers (455 before). Detailed routing ended with 0 violations, the
final stage at +120.7 / +10.2 ps, and the spare check passed at 22.81 um (62 of 62 groups whole).

The derivative's own checks (``DM_OWN_CHECKS`` of ``flow/dm/checks.mk``, with their fault cases) then passed on
cluster-48 in the working checkout (``make GRADE=dm own-checks``): the flat cluster's worst setup in ``func`` at
SS is +45.8 ps and the cluster on the tile's model +75.9 ps; the clock checks give an insertion of 390.3 ps from
``clk_core`` (limit 710 ps), a skew of 38.9 ps within it, and SLVT cells 0.4% of 149,664.
