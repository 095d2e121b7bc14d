Integrating Yampah-LEC
======================

Yampah-LEC is delivered as a hardened cluster of about 271 x 434 um, routed on
M1 to M7, with its supply pins on M7 straps. Inside it, eight copies of a
hardened tile (about 62 x 123 um, M1 to M6) stand in two rows beside a central
band that holds the crossbar, the emulated memories, the port gearboxes and the
ring master. A die carries 16 clusters. You connect each cluster to the chip
clock, to its west neighbor across the chip's network spine, to a link PCS on
its east side, and to the board controller's ring.

The ports, registers and the behavior of each reset are specified in
*Yampah-LEC interface*. The implementation, its budgets and the floorplan are
in *Yampah-LEC plan*.

Hand-off views
--------------

``make handoff`` brings the tile, the cluster and the flat timing up to date
and then collects the views in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tile/lec_tile.gds``
     - the routed tile
   * - ``tile/lec_tile.lef``
     - abstract: outline, pins and obstructions on M1 to M6
   * - ``tile/lec_tile_slow.lib``, ``tile/lec_tile_typical.lib``,
       ``tile/lec_tile_fast.lib``
     - timing model at SS (0.63 V, 100 C), at the typical corner and at FF
   * - ``tile/lec_tile.v``, ``tile/lec_tile.def``, ``tile/lec_tile.spef``
     - final netlist with the scan chains stitched, layout and parasitics
   * - ``cluster/lec_cluster.gds``
     - the routed cluster with the tile's layout merged in
   * - ``cluster/lec_cluster.v``, ``cluster/lec_cluster.def``,
       ``cluster/lec_cluster.spef``
     - final netlist, layout and parasitics of the cluster, after the hold
       repair for ``shift``
   * - ``constraints/tile_func.sdc``, ``constraints/tile_shift.sdc``,
       ``constraints/cluster_func.sdc``, ``constraints/cluster_shift.sdc``
     - constraints, one file per level and mode
   * - ``clock_pairs.txt``
     - worst setup and hold slack of the flat cluster for every pair of
       launch and capture clocks, in ``func`` and ``shift`` at SS and FF
       (``-`` where no path exists)
   * - ``interface.rst``
     - *Yampah-LEC interface*, with the ports, the ring frame and the
       register map

The constraint files source the SDC procedures of the sign-off installation
(``/opt/signoff/sdc.tcl``), which you need to read them.

The cluster has no abstract (LEF) and no timing model (Liberty) of its own
yet. Until it has, place it from ``lec_cluster.def`` and ``lec_cluster.gds``,
and time it flat. To do so, read both netlists and ``lec_cluster.spef``, and
read ``lec_tile.spef`` once for each tile instance with ``-path u_tile_0`` to
``-path u_tile_7``. The tile's timing model relates every arc to ``clk_core``
or ``clk_ring``, because every tile port has a register of one of these clocks
at the tile boundary.

The cluster copies the tile's views only when their content changes, so
``make handoff`` lays the cluster out again whenever the tile it hands off
has changed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Relation
   * - ``clk_core``
     - 850 MHz
     - 200 MHz
     - from the chip PLL, the same clock as the west neighbor's
   * - ``clk_ring``
     - 100 MHz
     - 200 MHz
     - from the board controller, asynchronous to ``clk_core``, at most half
       its frequency
   * - ``clk_link_out`` (output)
     - 212.5 MHz
     - 200 MHz, every ``clk_core`` pulse
     - one ``clk_core`` pulse in four, forwarded to the link PCS

You provide only ``clk_core`` and ``clk_ring``. The cluster divides
``clk_core`` by 2 for its network and by 4 for the link itself, and keeps all
ten dividers in phase after every core reset and every scan shift. Each
divider is a clock gate that passes the high phase of one ``clk_core`` cycle,
so ``clk_link_out`` is high for 12.5% of its period in ``func``. Use only its
rising edge.

Insertion delay inside the cluster is at most 710 ps from the ``clk_core`` pin
to any register. The flat checks of the cluster (run cluster-11) measure, at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - ``func`` and ``shift``
   * - ``clk_core`` pin to the latest tile clock pin
     - 184.6 ps
   * - ``clk_core`` pin to the latest register, tile registers included
     - 390.0 ps
   * - ``clk_core`` pin to the registers, middle of early and late arrival
     - 303.7 to 360.2 ps
   * - ``clk_ring`` pin to the registers, middle of early and late arrival
     - 278.2 to 305.2 ps

Inside the tile, ``clk_core`` reaches its registers 217.0 ps after the tile's
clock pin at SS and 118.7 ps after it at FF (run tile-11).

Resets
------

Each of ``rst_core_n``, ``rst_link_n`` and ``rst_ring_n`` can be used alone.
Assert it asynchronously and hold it low for at least four cycles of its own
clock, with that clock running. The cluster synchronizes each reset itself.

At power-up, hold ``rst_core_n`` low until ``rst_ring_n`` has been low for four
``clk_ring`` edges, with ``clk_ring`` running. The ring logic of a tile starts
in an unknown state, and until the ring reset has acted it can pass a register
access into the tile, such as a write of ``CONTROL`` that starts it.

A core reset is a link reset of the west port and of the east port, and
``rst_link_n`` alone is a link reset of the east port. The partner of a credit
link must reset its side of the link in the same window. A port leaves reset
holding no credit and grants its own four credits only after a wait, so that a
partner leaving reset a little later still receives them. The two ends must
leave reset within half of that wait of each other.

* West. Drive ``rst_core_n`` of the two neighboring clusters from one register
  on ``clk_core``, and time its release to the first synchronizer stage of
  both clusters. Both clusters then leave the core reset within a cycle of
  each other, well inside the 16 ``clk_core`` cycles allowed. Each west port
  grants its four credits 33 ``clk_core`` cycles after its first cycle out of
  reset.
* East. Reset the link PCS together with ``rst_link_n`` and with
  ``rst_core_n``. The east port leaves reset at most 6 ``clk_link`` cycles
  after ``rst_link_n`` rises, and at most 32 ``clk_core`` cycles after
  ``rst_core_n`` rises, and grants four credits 9 ``clk_link`` cycles after its
  first cycle out of reset. The PCS must end its own reset within 4
  ``clk_link`` cycles of the east port and wait at least as long before it
  grants its credits.

Neighboring clusters must stay within one design cycle of each other. Release
their core resets together as above, and start their tiles with frames that
leave the board controller on the same ``clk_ring`` edge. Then set bit 8 of
``BARRIER_MASK`` in both clusters of a west pair, and bit 9 in both ends of an
east link whose far end is a cluster of the same design, so that the barrier
holds the clusters together. Each cluster then sends a cycle marker over the
link whenever all its enabled tiles have started a new design cycle, and a
tile that is stopped over the ring holds back its neighbors as it holds back
the tiles of its own cluster. Leave the bit clear for a link without a cluster
behind it, or the tiles will wait at the start of their third design cycle for
ever. With the bit clear, the cut nets that the program awaits across the link
are all that keeps the clusters together, as the compiler rules in
*Yampah-LEC interface* require.

Test
----

Change ``test_mode`` and ``scan_en`` only while ``clk_core`` and ``clk_ring``
are stopped. To shift, stop the clocks, set both to 1, and run ``clk_core``
and ``clk_ring`` at 200 MHz. To return, stop the clocks and lower both. The
dividers restart in phase when ``test_mode`` falls. Apply all three resets
before functional use, because the registers hold whatever the chains left in
them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Budget in ``shift``
   * - ``scan_in[0]``, ``scan_out[0]``
     - every register on ``clk_core``, ``clk_net`` and ``clk_link``
     - 1.5 ns in and out against ``clk_core``
   * - ``scan_in[1]``, ``scan_out[1]``
     - every register on ``clk_ring``
     - 1.5 ns in and out against ``clk_ring``

Each chain runs from its scan input through every tile in index order,
``u_tile_0`` to ``u_tile_7``, and then through the top's own registers of its
domain to its scan output. The divider and
divider-clear registers are not on any chain. The order of cells is in the
routed netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops per tile (tile-11)
     - Flops of the top (cluster-11)
     - Flops in all
   * - 0
     - 1,910
     - 4,455
     - 19,735
   * - 1
     - 70
     - 73
     - 633

A full load of chain 0 takes 19,735 ``clk_core`` cycles, about 99 us at
200 MHz.

West port
---------

The west port runs on ``clk_core`` with an input delay and an output delay of
765 ps, counted from the mean clock arrival at the cluster's west port
registers. That leaves 1176 - 765 - 35 = 376 ps inside the cluster, so each
west port register stands next to its pin.

Two neighboring clusters face each other with their west ports. The path from
one cluster's output register to the other's input register has 1141 ps after
the 35 ps setup uncertainty. The two clusters use 376 ps each, so 1141 - 2 x
376 = 389 ps remain for the wire across the spine and the clock skew between
the two clusters' west port registers. You must meet that at chip level, and
hold at FF with 8 ps of uncertainty.

East port
---------

The east port runs on ``clk_link`` and is timed against ``clk_link_out`` at
the cluster boundary, with 2.1 ns in and out. Clock the PCS from
``clk_link_out``. It samples ``east_out_data``, ``east_out_valid`` and
``east_in_credit`` on the rising edge of ``clk_link_out``, and it must launch
``east_in_data``, ``east_in_valid`` and ``east_out_credit`` from the same edge.
The cluster keeps 4706 - 2100 - 141 = 2465 ps inside, and the PCS and its
wires get the 2.1 ns in each direction.

Ring
----

The board controller drives ``ring_in`` and samples ``ring_out`` on the rising
edge of ``clk_ring``. Both have 4.0 ns outside the cluster, counted from the
mean clock arrival at the ring registers, so the cluster keeps
10000 - 4000 - 300 = 5700 ps. On the board, add the cluster's insertion delay
from the ``clk_ring`` pin to those registers, between 289.4 and 329.0 ps at SS
(table in Clocks).

Frames are 56 bits long and may follow each other directly. A frame leaves
``ring_out`` at most 40 ``clk_ring`` cycles after it entered, with the read
data and the status filled in. If the status is busy, send the frame again.
After ``rst_ring_n`` rises, the first start bit may arrive at the fourth rising
``clk_ring`` edge or later. The frame and the register map are given in
*Yampah-LEC interface*.

To load and start a program:

#. Write ``CONTROL`` to 0 in every tile (node 15), and read each tile's
   ``STATUS`` until it is no longer running.
#. For each instruction word, write ``INSTR_DATA0`` to ``INSTR_DATA3`` and
   then ``INSTR_ADDR`` of the tile. Check ``LOAD_BUSY`` in ``ERRORS`` at the
   end.
#. Set ``BARRIER_MASK`` to the tiles that run the program.
#. Write ``RUN`` to 1 with a broadcast write to node 15.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``fakeram_256x128``, 16 per cluster
     - 4 mW each
   * - ``fakeram_256x64``, 4 per cluster
     - 2.5 mW each
   * - tile, typical corner
     - 30 mW, plan estimate
   * - cluster, typical corner
     - 260 mW, plan estimate (about 2.2 W/mm2 over 271 x 434 um)
   * - 16 clusters, typical corner
     - about 4.2 W, plan estimate
   * - cluster, from the workload run's activity
     - not measured, because the workload run does not pass yet

The static IR-drop limit of 3% per rail is spent inside the cluster. The tile
takes 1.2% from its M6 supply pins, and the cluster top takes 1.8% from its M7
supply pins, because the two drops add. The drop of the chip grid down to the
cluster's M7 straps is not part of this share, and you must plan for it in the
chip's own budget. The cluster's analysis feeds its M7 straps every 21.6 um,
at points that model the chip grid. The drop at the workload's power is not
checked yet. The figures so far rest on assumed power and are estimates:

.. list-table::
   :header-rows: 1

   * - Level
     - Activity
     - Drop VDD, VSS
     - Limit
   * - tile (run tile-11)
     - vectorless
     - 0.64%, 0.60%
     - 1.2%
   * - cluster top (run cluster-05, vectorless)
     - 30 mW per tile, 2.5 mW per SRAM
     - 0.78%, 1.38%
     - 1.8%
