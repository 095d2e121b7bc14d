cluster-21 to cluster-24: the low-power cluster
===============================================

Each cluster is built with ``make GRADE=lp cluster cluster-views`` on the tile of its time, with release 1.2's
cluster flow, its pins placed from release 1.2's DEF (``flow/1ghz/cluster/pins.tsv``), the top's own registers
gated by synthesis, and the build's own clock script (``flow/lp/cluster/clock.tcl``).

cluster-21 (build of 3436ce6, on tile-17) had a gate on every top enable of four bits or more, 325 gates in all.
Timing met at every stage (``7_final: wns 97.0 hold 10.2``). The power check run alone on it took the tiles at
zero and gave the top's own table of instances, in mW beside release 1.2's (lp-base):

::

   SRAM                         4     4.576     0.001    0.5156     5.093    (5.093)
   register                  4656     1.485     0.008    0.0014     1.495    (2.432)
   clock buffer               311     0.510     0.909    0.0009     1.420    (1.411)
   logic                    18582     0.058     0.077    0.0104     0.145    (0.139)
   clock gate                 327     0.054     0.001    0.0001     0.055    (0.002)

The top's logic fell from 9.077 to 8.208 mW with the gates alone. The bank SRAMs still took 5.093 mW.

cluster-22 was built on tile-22 with the sources of ``flow/lp/rtl.patch``, synthesis choosing its gates from
the workload's activity, and the trees behind the gates built first. cluster-23 (build of fadcfb7, on tile-24)
leaves the ring master ungated (R54): 59 gates on 1,638 bits, and the four gates ahead
of the bank SRAMs sized to ``ICGx5``. Its flat checks passed (flat setup +56.2 ps at SS, hold +11.2 ps at FF,
``clk_core`` skew 58.2 ps, insertion 476.4 ps), but ``make spare-check`` found one clock buffer of the top's
tree, ``clkbuf_5_0__f__05365_``, 27.63 um from the nearest spare group, beyond the plan's 25 um.

cluster-24 (build of a43ce29) places the top's spare groups 24 um apart instead of 30. Of its 59 gates, 57 have
trees of their own, and the gates are sized to ``ICGx1`` (40) and ``ICGx2`` (19):

::

   spares cluster: pass: 83 spare groups, 1253 spare cells
   spares cluster: pass: every one of 24627 logic cells within 25 um of a group (farthest 21.68 um, output2845)
   4_2_place: wns 78.5 hold 11.7 tns 0.0
   5_cts: wns 71.6 hold 10.1 tns 0.0
   6_2_route: wns 79.2 hold 11.9 tns 0.0
   7_final: wns 79.0 hold 11.9 tns 0.0

Global routing ended with no overflow (usage at most 9.3% on any layer), and the detailed route with no
violation.
