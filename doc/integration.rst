Integrating Yampah-LEC
======================

Yampah-LEC is delivered as a hardened cluster of 272.484 x 436.050 um, routed on
M1 to M7, with its supply pins on M7 straps. Inside it, eight copies of a
hardened tile (62.532 x 123.120 um, M1 to M6) stand in two rows beside a
central band that holds the crossbar, the emulated memories, the port gearboxes
and the ring master. A die carries 16 clusters, and you place and time each one
as a block. You connect each cluster to the chip's ``clk_core``, to its west
neighbor across the chip's network spine, to a link PCS on its east side, and to
the board controller's ring.

The ports, registers and the behavior of each reset are specified in
*Yampah-LEC interface*. The implementation, its budgets and the floorplan are
in *Yampah-LEC plan*. Both outlines are frozen. Release 1.2 is a metal-only
change on release 1.1, so its base layers, pins, clock trees and outlines are
those of 1.1 (see *Release 1.2*). The figures below are those of release 1.1,
taken from the layouts tile-13 and cluster-13 by the make target or from the
file that each names, and its sign-off figures come from signoff-04, the clean
``make release`` of these layouts. A figure that names another run, such as
signoff-05 for release 1.2, comes from that run.

Hand-off views
--------------

``make handoff`` brings the tile, the cluster, their abstracts and timing
models, the three slack tables and the spare lists up to date, and then
collects the views in ``build/handoff/``. With ``HANDOFF_BUILD=`` the views are
collected from the builds as they stand. ``make release`` runs the whole
sign-off first and then collects the views of the layouts that it signed off.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tile/lec_tile.gds``
     - the routed tile
   * - ``tile/lec_tile.lef``
     - abstract with the outline, M5 signal pins, M6 supply pins and
       obstructions on M1 to M6
   * - ``tile/lec_tile_slow.lib``, ``tile/lec_tile_typical.lib``,
       ``tile/lec_tile_fast.lib``
     - timing model at SS (0.63 V, 100 C), at the typical corner and at FF
   * - ``tile/lec_tile.v``, ``tile/lec_tile.def``, ``tile/lec_tile.spef``
     - final netlist with the scan chains stitched, layout and parasitics
   * - ``cluster/lec_cluster.gds``
     - the routed cluster with the tile's layout merged in
   * - ``cluster/lec_cluster.lef``
     - abstract with the outline, M4 and M5 signal pins, M7 supply pins and
       obstructions on M1 to M7 over the whole die
   * - ``cluster/lec_cluster_slow.lib``, ``cluster/lec_cluster_typical.lib``,
       ``cluster/lec_cluster_fast.lib``
     - timing model at SS, at the typical corner and at FF
   * - ``cluster/lec_cluster.v``, ``cluster/lec_cluster.def``,
       ``cluster/lec_cluster.spef``
     - final netlist, layout and parasitics of the cluster top, after the hold
       repair for ``shift``
   * - ``constraints/tile_func.sdc``, ``constraints/tile_shift.sdc``,
       ``constraints/cluster_func.sdc``, ``constraints/cluster_shift.sdc``
     - constraints as written, one file per level and mode
   * - ``constraints/resolved/``
     - the same four files with the port budgets resolved on the final layouts,
       each with its mode's case values
   * - ``constraints/cluster_integration.sdc``
     - what the cluster's timing model cannot carry (see *Timing*)
   * - ``tile/clock_pairs.txt``
     - worst setup and hold slack for every pair of launch and capture clocks,
       tile alone
   * - ``cluster/clock_pairs.txt``
     - the same for the cluster timed on the tile's model
   * - ``clock_pairs.txt``
     - the same for the flat cluster, with the eight tiles from their netlists
       and parasitics
   * - ``register_map.json``, ``register_map.csv``
     - the register map of *Yampah-LEC interface*, generated from its table
   * - ``interface.rst``
     - *Yampah-LEC interface*
   * - ``tile/spares.csv``, ``cluster/spares.csv``
     - the spare cells of each level (name, cell, position in um, orientation,
       clock), written by ``make spare-check`` from the level's final database
   * - ``readback.txt``
     - the result of ``make handoff-readback``

Each slack table covers ``func`` and ``shift`` at SS and FF and explains every
pair that has no figure. The constraints as written source the SDC procedures of
the sign-off installation (``/opt/signoff/sdc.tcl``). The resolved files need
nothing else. The SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``) have
no layout, so they stand as empty cells in both GDS files.

``make handoff-readback`` reads the collected views back as you will read them.
It places both abstracts in a scratch design and compares them with the DEF
files, compares each GDS with its abstract and with the frozen outline, and
times each model against the netlist and parasitics at SS and FF. It also fails
on a supply pin shape off the level's pin layer. In signoff-04 every check
passed, and the findings are given under *Timing*.

The cluster copies the tile's views only when their content changes, so
``make handoff`` lays the cluster out again whenever the tile that it hands
off has changed.

Placement
---------

The cluster's origin is its south-west corner. Every signal pin lies within
the band between the tile rows (y = 128.25 to 307.8 um), except the two ring
pins, which are on the south edge in the 5.724 um channel between ``u_tile_5``
and ``u_tile_6``. The pins of cluster-13, from the PINS section of its final
DEF, are these:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Side
     - Layer
     - Span (um)
   * - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_link_n``,
       ``rst_ring_n``, ``test_mode``, ``scan_en``
     - 7
     - west
     - M4
     - y = 202.572 to 218.028
   * - ``west_in_data``, ``west_in_valid``, ``west_in_credit``
     - 18
     - west
     - M4
     - y = 186.156 to 189.228
   * - ``west_out_data``, ``west_out_valid``, ``west_out_credit``
     - 18
     - west
     - M4
     - y = 220.812 to 228.972
   * - ``scan_in[1:0]``
     - 2
     - west
     - M4
     - y = 257.868 to 257.964
   * - ``east_in_data``, ``east_in_valid``, ``east_in_credit``
     - 66
     - east
     - M4
     - y = 197.676 to 216.108
   * - ``east_out_data``, ``east_out_valid``, ``east_out_credit``
     - 66
     - east
     - M4
     - y = 211.212 to 228.300
   * - ``clk_link_out``
     - 1
     - east
     - M4
     - y = 209.196
   * - ``scan_out[1:0]``
     - 2
     - east
     - M4
     - y = 148.332 to 148.428
   * - ``ring_in``, ``ring_out``
     - 2
     - south
     - M5
     - x = 137.004 and 138.060

That makes 45 pins on the west edge, 135 on the east edge and 2 on the south
edge. The spans give pin centers. The abstract obstructs M1 to M7 over the
whole die, so your routes cross a cluster on M8 and above.

Release 1.1 moved most of the west and east pins and ``ring_in`` from their
places in release 1.0 (cluster-12), so if you integrated release 1.0, you must
update the chip's routes to the positions in this table.

Neighbors
~~~~~~~~~

The clusters stand in west pairs. The two clusters of a pair face each other
across the network spine with their west ports, so one of them is placed in
orientation MY. Its west port is then on its east edge and its east port on its
west edge, and its ring pins swap to x = 134.424 (``ring_out``) and 135.480
(``ring_in``). Mirroring keeps every y position, so the pins do not line up
across the spine. The ``west_out`` group of one cluster lies 31.6 to 42.8 um
north of the ``west_in`` group of the other, and each direction needs that jog
in the spine. The abstract states no ``SYMMETRY``. If your placer reads that as
a ban on mirroring, allow ``MY`` for ``lec_cluster`` explicitly.

Each cluster's east port connects to a link PCS that you place beside its east
port, on the outer side of the pair. Give each cluster a ring of its own from
the board controller (``ring_in``, ``ring_out``, ``clk_ring`` and
``rst_ring_n``). The frame's node field addresses only the tiles and the ring
master of one cluster and carries no cluster number, so clusters chained on one
ring would all act on every frame. A write would be performed in each of them,
and a read would leave with the data of the last cluster that answered.

Supply pins
~~~~~~~~~~~

Connect the chip grid from M8 to the cluster's M7 straps. The straps run
north to south from 0.531 to 435.519 um, inside the die. No shape of the GDS
lies outside the die of the abstract (``make handoff-readback``), and the die
area that sign-off reports, 118,817 um2, is exactly that die.

.. list-table::
   :header-rows: 1

   * - Net
     - Full-height straps
     - x of the first strap's left edge (um)
     - Width (um)
     - Pitch (um)
   * - ``VDD``
     - 25
     - 2.688
     - 0.544
     - 10.8
   * - ``VSS``
     - 26
     - 1.728
     - 0.544
     - 10.8

Each abstract carries its supply pins on one layer only, the layer that the
next level connects to. The tile's pins are its M6 straps, which the cluster's
M7 straps cross. The cluster's pins are its M7 straps, 33 ``VDD`` and 28
``VSS`` shapes on cluster-13. They are the full-height straps of the table and
shorter straps that span one tile row, in the channels and at the die edges.
Every other supply shape of a block, such as the band's M1 and M2 rails and M6
straps where they meet the die edge, is written as an obstruction on its own
layer, and the DEF has supply pins on the pin layer alone.
``make handoff-readback`` fails on a supply pin shape on any other layer. The
abstract and DEF of release 1.0 (cluster-12) also list the band's M1, M2 and M6
shapes as ``VDD`` and ``VSS`` pin shapes, so with that release you connect only
the M7 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Source
   * - ``clk_core``
     - 850 MHz
     - 200 MHz
     - the chip PLL, one clock for every cluster
   * - ``clk_ring``
     - 100 MHz
     - 200 MHz
     - the board controller, asynchronous to ``clk_core``, at most half its
       frequency
   * - ``clk_link_out`` (output)
     - 212.5 MHz
     - 200 MHz, every ``clk_core`` pulse
     - one ``clk_core`` pulse in four, forwarded to the link PCS

You provide only ``clk_core`` and ``clk_ring``, and both enter at the west
edge. The cluster divides ``clk_core`` by 2 for its network and by 4 for the
link, and keeps all ten dividers in phase after every core reset and every scan
shift. Each divider is a clock gate that passes the high phase of one
``clk_core`` cycle, so ``clk_link_out`` is high for 12.5% of its period in
``func``. Use only its rising edge.

Drive ``clk_core`` of every cluster from the chip PLL through your own tree,
balanced at the clusters' ``clk_core`` pins. The west link is synchronous, so
the skew between the two clusters of a pair counts against the link's budget
(see *Timing*). Bring each cluster's ``clk_ring`` from the board controller
with its ring. The cluster treats it as asynchronous to ``clk_core``.

Plan for up to 710 ps of insertion delay inside the cluster at SS, from the
``clk_core`` pin to any register. ``make cluster-clock-checks`` on cluster-13
measures at SS. ``shift`` defines no divided clock, and their registers count
with ``clk_core``, so the ``clk_core`` figures of the two modes differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``func``
     - ``shift``
   * - ``clk_core`` pin to the latest register of ``clk_core``, ``clk_net``
       and ``clk_link``, tile registers included
     - 710 ps
     - 388.9 ps
     - 388.9 ps
   * - ``clk_core`` pin to the latest tile clock pin
     - 300 ps
     - 189.8 ps
     - 189.8 ps
   * - ``clk_core`` at its registers, middle of early and late arrival
     -
     - 301.9 to 357.1 ps
     - 292.6 to 361.4 ps
   * - skew within ``clk_core``
     - 100 ps
     - 55.3 ps
     - 68.8 ps
   * - skew within ``clk_net``
     - 100 ps
     - 67.4 ps
     -
   * - ``clk_link`` at its registers, middle of early and late arrival
     -
     - 292.6 to 304.9 ps (skew 12.3 ps)
     -
   * - ``clk_ring`` at its registers, middle of early and late arrival
     -
     - 266.6 to 297.4 ps (skew 30.7 ps)
     - 266.6 to 297.4 ps (skew 30.7 ps)
   * - worst skew at a crossing of ``clk_core``, ``clk_net`` and
       ``clk_link``
     - 100 ps
     - 49.9 ps
     - 49.9 ps

The divider counters hang on the clock root ahead of the tree, 36.5 to 36.8 ps
after the pin, and the skew figures leave them out. Inside the tile,
``clk_core`` reaches its registers 206.9 ps after the tile's clock pin at SS
and 115.1 ps after it at FF (tile-13).

Timing
------

Time each cluster from ``lec_cluster_slow.lib`` and ``lec_cluster_fast.lib``
with ``constraints/cluster_integration.sdc``. The model relates the west ports,
``scan_in[0]`` and ``scan_out[0]`` to ``clk_core``, and the ring ports,
``scan_in[1]`` and ``scan_out[1]`` to ``clk_ring``. It carries the cluster's
clock-tree delays of both clocks.

The model cannot describe the forwarded clock. It passes ``clk_core`` to
``clk_link_out`` as a plain delay arc, and it relates the east ports to
``clk_core``, although their registers run on the link clock, which passes one
``clk_core`` pulse in four. ``cluster_integration.sdc`` restores the link clock.
Read it after the chip's clocks. For each cluster instance it creates a
generated clock on the ``clk_link_out`` pin, from ``clk_core`` with edges 1, 2
and 9. The clock is named ``<instance>_clk_link_out``, with every ``/`` of the
instance path turned into ``_`` (``u_block_clk_link_out`` for the instance
``u_block``). The file then sets multicycle paths of 4 for setup and 3 for hold from the cluster's
``clk_core`` pin to that clock, and from that clock to the east pins. Set
``cluster_instances`` to your cluster instances before you read the file, or it
takes every ``lec_cluster`` cell of the design. The file describes ``func``.
In ``shift`` the link gate passes every ``clk_core`` pulse, which is what the
model's plain arc already says, so leave the file out of your ``shift``
constraints.

Constrain the link PCS against ``<instance>_clk_link_out``, which reaches the
PCS's registers through your clock net from the pin. The model carries no
derate, so apply the chip's derates to it.

The read-back (``make handoff-readback`` in signoff-04, on tile-13 and
cluster-13) times each model against the netlist and parasitics of its level
with zero port budgets:

.. list-table::
   :header-rows: 1

   * - Model
     - SS
     - FF
   * - ``lec_cluster``, east ports
     - up to 38.0 ps pessimistic
     - up to 21.0 ps pessimistic
   * - ``lec_tile``, every port
     - within 0.6 ps
     - within 0.3 ps

No port of either model is more than 0.1 ps optimistic. The model has no hold
check on ``rst_core_n``, ``rst_link_n`` and ``rst_ring_n``. It times their setup
against ``clk_core`` (``rst_core_n``, ``rst_link_n``) or ``clk_ring``
(``rst_ring_n``) through the cluster's clock tree. The cluster's own
constraints bound these paths by one ``clk_core`` period without clock latency
instead. The tile's model leaves out ``tile_id``, which the cluster ties off,
so this matters only if you time a tile alone.

To time a cluster flat instead, read both netlists and ``lec_cluster.spef``,
and read ``lec_tile.spef`` once for each tile instance with ``-path u_tile_0``
to ``-path u_tile_7``.

The worst slack of each slack table, over both modes and both corners, is:

.. list-table::
   :header-rows: 1

   * - Table
     - Setup
     - Hold
     - Run
   * - ``tile/clock_pairs.txt``, tile alone
     - +157.1 ps
     - +10.2 ps
     - tile-13
   * - ``cluster/clock_pairs.txt``, cluster on the tile's model
     - +95.2 ps
     - +13.1 ps
     - cluster-13
   * - ``clock_pairs.txt``, flat cluster
     - +44.7 ps
     - +11.8 ps
     - cluster-13
   * - sign-off, tile and cluster
     - +171.5 ps, +96.5 ps
     - +11.4 ps, +11.1 ps
     - signoff-04, on tile-13 and cluster-13

The three tables come from ``make tile-slack-table``,
``make cluster-model-timing`` and ``make cluster-flat-timing`` on tile-13 and
cluster-13. The worst setup path of the flat cluster runs from ``west_in_valid``
into the west gearbox under the west port's input budget. Every slack on a path
into or out of an SRAM rests on its typical-only view, derated by 10%, and is an
estimate.

West port
~~~~~~~~~

The west port runs on ``clk_core`` with an input delay and an output delay of
765 ps, counted from the mean clock arrival at the cluster's west port
registers. That leaves 1176 - 765 - 35 = 376 ps inside the cluster, so each
west port register stands next to its pin.

The path from one cluster's output register to its partner's input register has
1141 ps after the 35 ps setup uncertainty. The two clusters use 376 ps each, so
1141 - 2 x 376 = 389 ps remain for the wire across the spine and the clock skew
between the two clusters' west port registers. Both clusters have the same
internal insertion, so that skew is mostly your tree's skew between their two
``clk_core`` pins. You must meet this at chip level, and hold at FF with 8 ps
of uncertainty.

East port
~~~~~~~~~

The east port runs on ``clk_link`` and is timed against ``clk_link_out`` at the
cluster boundary, with 2.1 ns in and out. Clock the PCS from ``clk_link_out``.
It samples ``east_out_data``, ``east_out_valid`` and ``east_in_credit`` on the
rising edge of ``clk_link_out`` and must launch ``east_in_data``,
``east_in_valid`` and ``east_out_credit`` from the same edge. The cluster keeps
4706 - 2100 - 141 = 2465 ps inside, and the PCS and its wires get the 2.1 ns in
each direction.

Ring
~~~~

The board controller drives ``ring_in`` and samples ``ring_out`` on the rising
edge of ``clk_ring``. Both have 4.0 ns outside the cluster, counted from the
mean clock arrival at the ring registers, so the cluster keeps
10000 - 4000 - 300 = 5700 ps. On the board, add the cluster's insertion from
the ``clk_ring`` pin to its ``clk_ring`` registers, 266.6 to 297.4 ps at SS
(middle of early and late arrival, ``make cluster-clock-checks`` on
cluster-13).

Resets
------

Each of ``rst_core_n``, ``rst_link_n`` and ``rst_ring_n`` can be used alone.
Assert it asynchronously and hold it low for at least four cycles of its own
clock, with that clock running. The cluster synchronizes each reset itself.

At power-up, hold ``rst_core_n`` low until ``rst_ring_n`` has been low for four
``clk_ring`` edges, with ``clk_ring`` running. The ring logic of a tile starts
in an unknown state, and until the ring reset has acted it can pass a register
access into the tile, such as a write of ``CONTROL`` that starts it.

Link partners
~~~~~~~~~~~~~

A core reset is a link reset of the west port and of the east port, and
``rst_link_n`` alone is a link reset of the east port. The partner of a credit
link must reset its side of the link in the same window. A port leaves reset
holding no credit and grants its initial credits only after a wait of 32
``clk_core`` cycles (west) or 8 ``clk_link`` cycles (east), so that a partner
leaving reset a little later still receives them. The two ends must leave reset
within half of that wait of each other.

.. list-table::
   :header-rows: 1

   * - Link
     - Credits granted
     - Both ends out of reset within
   * - west
     - four, from the 33rd ``clk_core`` cycle after the port's reset ends
     - 16 ``clk_core`` cycles
   * - east
     - four, from the 9th ``clk_link`` cycle after the port's reset ends
     - 4 ``clk_link`` cycles

* West. Drive ``rst_core_n`` of the two clusters of a pair from one register
  on ``clk_core``, and time its release to the first synchronizer stage of both
  clusters. The model's setup check on ``rst_core_n`` gives you that path. Both
  clusters then leave the core reset within a cycle of each other.
* East. Reset the link PCS together with ``rst_link_n`` and with
  ``rst_core_n``. Keep the PCS taking words until the east port's reset
  begins (see *Resets* in *Yampah-LEC interface*), because the words that the
  port sends before then are not counted in ``EAST_LOST``. The east port ends
  its reset within 6 ``clk_link`` cycles after ``rst_link_n`` rises, and within
  32 ``clk_core`` cycles after ``rst_core_n`` rises. The PCS must end its own
  reset within 4 ``clk_link`` cycles of the east port and wait at least 8
  ``clk_link`` cycles before it grants its credits.

Neighbors in step
~~~~~~~~~~~~~~~~~

Neighboring clusters must stay within one design cycle of each other. Release
their core resets together as above, and start their tiles with frames that
leave the board controller on the same ``clk_ring`` edge. Then set bit 8 of
``BARRIER_MASK`` in both clusters of a west pair, and bit 9 in both ends of an
east link whose far end is a cluster of the same design, so that the barrier
holds the clusters together. Each cluster then sends a cycle marker over the
link whenever all its enabled tiles have started a new design cycle, and a tile
that is stopped over the ring holds back its neighbors as it holds back the
tiles of its own cluster. Leave the bit clear for a link without a cluster
behind it, or the tiles will wait at the start of their third design cycle for
ever. With the bit clear, the cut nets that the program awaits across the link
are all that keeps the clusters together, as the compiler rules in
*Yampah-LEC interface* require.

Ring access
-----------

Frames are 56 bits long and may follow each other directly. A frame leaves a
cluster's ``ring_out`` at most 40 ``clk_ring`` cycles after it entered its
``ring_in``, with the read data and the status filled in. If the status is busy,
send the frame again. After ``rst_ring_n`` rises, the first start bit may arrive
at the fourth rising ``clk_ring`` edge or later.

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

The static IR-drop limit is 3% per rail, and it is spent inside the cluster. The
tile takes 1.2%, measured from its M6 supply pins, and the cluster top takes
1.8%, measured from its M7 straps, because the two drops add. The drop of the
chip grid down to the M7 straps is not part of this share, so plan for it in
the chip's own budget. The cluster's analysis feeds each M7 strap every 21.6 um
along its length, as a model of the chip grid above, and the measured drop
assumes that feed.

Sign-off measures the power from the workload run at the typical corner, with
``clk_ring`` at 10 ns, and the static drop at that power. The SRAMs have
typical-only views, so every figure here is an estimate. The sign-off figures
count every SRAM twice, as *SRAM power counted once* explains.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Drop VDD, VSS
     - Limit
     - Run
   * - tile
     - 15.8 mW
     - 0.22%, 0.19%
     - 1.2%
     - signoff-04, on tile-13
   * - cluster, whole
     - 145.1 mW
     - 0.52%, 0.50%
     - 1.8%
     - signoff-04, on cluster-13
   * - 16 clusters
     - about 2.3 W (16 x 145.1 mW) at the typical corner, estimate
     -
     -
     - from signoff-04

Power at sustained evaluation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off figures count the workload from the start of its design cycles to
the end of the run. That window also holds the stop of the tiles and the ring
reads that follow it, and the sequencers run in only 16.8% of it (lp-base). A
chip that evaluates without pause draws the sustained figures below, which
count the same run only up to the moment the tiles are stopped (run
power-sustained, about nine design cycles with every sequencer running). Budget
the chip from the sustained column, so 16 clusters of any build need about
2.2 to 2.5 W at the typical corner as signed off, or 1.6 to 1.7 W with every
SRAM counted once (*SRAM power counted once*).

.. list-table:: Power per cluster and per die of 16 clusters, typical corner (estimate: SRAMs by their typical views)
   :header-rows: 1

   * - Build
     - Tile, workload window
     - Tile, sustained
     - Cluster, workload window
     - Cluster, sustained
     - 16 clusters, workload window
     - 16 clusters, sustained
   * - Release 1.2
     - 15.758 mW (signoff-05)
     - 15.906 mW
     - 145.143 mW (signoff-05)
     - 146.600 mW
     - 2.32 W
     - 2.35 W
   * - 1 GHz grade
     - 17.062 mW (signoff-06)
     - 17.240 mW
     - 157.147 mW (signoff-06)
     - 158.902 mW
     - 2.51 W
     - 2.54 W
   * - Low-power build
     - 11.570 mW (signoff-07)
     - 15.531 mW
     - 105.941 mW (signoff-07)
     - 138.136 mW
     - 1.70 W
     - 2.21 W

The sustained figures come from power-sustained, and the per-die figures are 16
times the cluster's.

At sustained evaluation the low-power build saves 2.4% per tile and 5.8% per
cluster against release 1.2, about 0.14 W per die, where the workload window
shows 26.6%, 27.0% and 0.63 W. Most of its saving in the workload window comes
from the instruction SRAMs' clocks, which stop while the tiles are stopped.
While the tiles evaluate, those clocks run in 98.7% of the cycles. The bank
SRAMs' clocks still run only on an access, in about 3% of the ``clk_core``
cycles, so the cluster top keeps most of its saving.

The low-power build's goals of 14.18 mW per tile and 130.6 mW per cluster
stay as they were locked, and signoff-07 met them in their own window, the
workload window. They are not goals for sustained evaluation, where the build
takes 15.531 and 138.136 mW.

SRAM power counted once
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off power check adds the specification's figure for each SRAM (4.0 mW
for a ``fakeram_256x128``, 2.5 mW for a ``fakeram_256x64``) to the power of the
SRAM's own model, which already draws energy on every clock edge. Every
sign-off figure therefore counts each SRAM twice: release 1.2's tile of
15.906 mW holds 8.0 mW of figures for its two instruction SRAMs and another
4.850 mW of their models. The figures below count each SRAM once, by the
specification's figure, and leave out the models' share, which the power
check's instance report gives (run power-once, ``make power-once``).

.. list-table:: Power at sustained evaluation with every SRAM counted once, typical corner (estimate: SRAMs by their typical views)
   :header-rows: 1

   * - Build
     - Tile, sign-off / once
     - Cluster, sign-off / once
     - 16 clusters, sign-off / once
     - Run of the figures
   * - Release 1.2
     - 15.906 / 11.056 mW
     - 146.600 / 102.700 mW
     - 2.35 / 1.64 W
     - power-sustained
   * - 1 GHz grade
     - 17.240 / 11.576 mW
     - 158.902 / 107.681 mW
     - 2.54 / 1.72 W
     - power-sustained
   * - Low-power build
     - 15.531 / 10.738 mW
     - 138.136 / 98.983 mW
     - 2.21 / 1.58 W
     - power-sustained
   * - Six-processor derivative
     - 23.298 / 15.990 mW
     - 205.858 / 142.289 mW
     - 3.29 / 2.28 W
     - signoff-08

The two columns differ by the SRAM models' power, 30% of release 1.2's
cluster figure and 31% of the derivative's. The sign-off figures stay the ones
that the limits and goals are held to. The figures counted once are the
estimate of what a cluster draws if each SRAM takes its specified power, and
they are the ones to plan the chip's supply and cooling on, with the
sign-off figures as the bound that the project has signed off.

The specification's figure is fixed for each SRAM, whatever its clock does.
Counted once, the low-power build's saving in the SRAMs is therefore gone: its
cluster takes 98.983 against 102.700 mW of release 1.2 at sustained
evaluation (3.6% less, against 5.8% as signed off), and 97.185 against
101.365 mW in the workload window (4.1% less, against 27.0%). What the build
saves in a real SRAM depends on how that SRAM's power follows its clock.

Test
----

Change ``test_mode`` and ``scan_en`` only while ``clk_core`` and ``clk_ring``
are stopped. To shift, stop the clocks, set both to 1, and run ``clk_core`` and
``clk_ring`` at 200 MHz. ``test_mode`` holds every divider's clock gate open, so
the dividers are bypassed and every register receives each ``clk_core`` pulse.
To return, stop the clocks and lower both. The dividers restart in phase and
first rise on the third ``clk_core`` edge after ``test_mode`` falls. Apply all
three resets before functional use, because the registers hold whatever the
chains left in them. Scan shift writes the instruction memories and the
emulated memories, so load the programs again after it and treat the emulated
memories as unknown.

Each cluster has two chains. Each runs from its scan input through every tile in
index order, ``u_tile_0`` to ``u_tile_7``, and then through the top's own
registers of its domain to its scan output. The scan inputs are on the west
edge and the scan outputs on the east edge. The chains include the spare
flip-flops (see *Spare cells and metal-only changes*), and the divider and
divider-clear registers are on no chain. The order of cells is in the routed
netlist, and ``make scan-shift`` shifts through every chain on tile-13 and
cluster-13.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Registers
     - Flops per tile (tile-13)
     - Flops of the top (cluster-13)
     - Flops in all
     - Budget in ``shift``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - every register on ``clk_core``, ``clk_net`` and ``clk_link``
     - 1,946
     - 4,575
     - 20,143
     - 1.5 ns in and out against ``clk_core``
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - every register on ``clk_ring``
     - 74
     - 77
     - 669
     - 1.5 ns in and out against ``clk_ring``

A full load of chain 0 takes 20,143 ``clk_core`` cycles, about 101 us at
200 MHz.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells, so that a function can still be changed in the
metal layers once the base layers are made. The tile holds 20 groups of 14
cells on a 15 um grid over its logic column and south band. The tile is one
layout, so its groups serve all eight copies, and a change inside the tile
changes all eight. The cluster top holds 62 groups on a 30 um grid over the
band. On tile-13 every logic cell lies within 10.54 um of a group, and on
cluster-13 every logic cell of the top within 21.48 um (``make spare-check``).

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
     - In the base layers
   * - ``SDFHx1``
     - 2
     - on its domain's clock, on ``scan_en`` and in the domain's chain, data
       input tied
   * - ``INVx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - inputs tied, output open
   * - ``BUFx2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``AOI22x1``
     - 1 each
     - inputs tied, output open
   * - ``TIELOx1``
     - 1
     - ties every data input of the group

The library has no multiplexer, so an ``AO22x1`` with an inverter on its select
stands in for a 2-to-1 multiplexer. The flip-flops of the two groups nearest
the ring logic are on ``clk_ring`` at each level, and all others on
``clk_core``. Spares are named ``spare_NN_CELL_I`` (``spare_07_nand2x1_1`` is
the second ``NAND2x1`` of group 7). ``tile/spares.csv`` and
``cluster/spares.csv`` list every spare with its cell, position, orientation and
clock, and each list also holds the eight revision spares. The tile's list is
in the tile's own coordinates, and the south row of tiles (``u_tile_4`` to
``u_tile_7``) is placed flipped in ``FS``.

To use a spare gate, pick the group nearest to the logic that you change from
the list, disconnect the tie from the inputs that you use on M1 and M2, and
route the gate into the logic. Leave every unused input tied. A spare flip-flop
is already clocked, balanced with the other registers of its domain and in its
scan chain, so you connect only its data input and its output. Its only output
is ``QN``, inverted, which also feeds the next scan input of the chain, so add
your load beside it. If you take it out of its chain, you must close the chain around it on metal, and the chain
lengths under *Test* change. Gates and tie cells are under ``dont_touch`` in the
layout database, so repair never resizes, buffers or removes them.

A metal-only release must change the revision field, bits 15:8 of
``TILE_INFO`` and of ``INFO`` (see *Yampah-LEC interface*). Each bit comes from
its own tie cell, and the other tie cell stands abutting it, unconnected, as
``spare_revision_N`` for bit N at each level. To change a bit, move its
connection from its tie cell to ``spare_revision_N`` on M1 and M2.

``make spare-check`` holds the spares of each level's final layout to these
rules and writes the two lists, with a column that marks each spare in use.
The make call of a metal-only release names the spares that its change takes
(``METAL_SPARES_tile`` and ``METAL_SPARES_cluster`` in ``flow/metal.mk``).
Those keep only the clock and chain rules, a used flip-flop passes when one of
the loads of its ``QN`` is still the next scan input, and each revision bit must
have exactly one of its two tie cells connected. The check also gives the
farthest logic cell from a group that the change left whole.

Release 1.2
~~~~~~~~~~~

Release 1.2 is a metal-only change on release 1.1. It adds the ``WAITED`` flag,
bit 2 of each tile's ``ERRORS`` register, and sets the revision field to 0x12
at both levels. The base layers, the outlines, the pins and the clock trees are
those of 1.1, so a 1.1 wafer at the metal stage can be finished as 1.2.

.. list-table:: What software reads
   :header-rows: 1

   * - Register
     - 1.1 chip
     - 1.2 chip
   * - ``TILE_INFO`` bits 15:8, every tile
     - 0x11
     - 0x12
   * - ``INFO`` bits 15:8, the top
     - 0x11
     - 0x12
   * - ``ERRORS`` bit 2, every tile
     - always 0, a write of 1 has no effect
     - ``WAITED``

Software that must run on both reads the revision first and ignores bit 2 of
``ERRORS`` on 0x11.

Of the hand-off views, each level's GDS, netlist, DEF, parasitics and timing
models change. The abstracts keep their outlines and every pin's shapes, and
the constraints and the resolved constraints are those of 1.1. ``make
metal-xor`` compares the 1.1 and 1.2 abstracts pin by pin. The tile's
abstract lists the supply pins ahead of the signal pins, because the changed
layout is read from DEF, and holds the same shapes.

.. list-table:: Masks of the metal-only change (signoff-05)
   :header-rows: 1

   * - Level
     - Layers that ``frozen`` admits
     - Layers that differ in the GDS
   * - tile
     - M1, V1, M2, V2, M3, V3, M4
     - V1, M2, V2, M3, V3, M4
   * - cluster, with the tile inside
     - M1, V1, M2, V2, M3, V3, M4 (the union of the tile's and the top's)
     - V1, M2, V2, M3, V3, M4

The new wires run on M2 to M4. The via landings on M1 lie inside the cells'
pins, so the M1 shapes are unchanged and the M1 mask can be reused, which the
GDS comparison shows. Every other layer, V0 and M5 to M9 with their vias, is
held unchanged by the sign-off command's ``frozen`` check at each level, and
the GDS comparison of the 1.1 and 1.2 cluster finds no difference there.

Release 1.3
~~~~~~~~~~~

Release 1.3 repairs four faults of release 1.2 in the RTL that every build
carries, and it is laid out anew on new base layers. The cluster keeps 1.2's
outline, pins, pin order and pin shapes, so it drops into 1.2's place on the
die, and the tile keeps its outline and ports. The repairs are:

- Each link port owes a cycle marker for every change of the local parity and
  sends them in order, so a marker held back by a partner that keeps its
  credits is no longer lost, and two clusters in each other's barrier no longer
  wait for each other.
- The barrier counts each neighbor's markers, so a neighbor one or two design
  cycles ahead counts as flipped.
- ``CONTROL`` gains ``ONCE`` (bit 2), with which a stopped tile runs exactly one
  design cycle, and a tile held at step 0 stops there when ``RUN`` is written 0.
  The stop over the ring therefore ends at every ring speed.
- In a link reset the crossbar keeps its east flits, so nothing is lost and
  ``EAST_LOST`` stays 0 when the port's buffers are empty as the reset begins.
- East cycle markers carry the design cycle's count modulo 4 (bit 26 holds its
  bit 1), the east port keeps the count of the last marker received through a
  link reset, and after a link reset it sends the marker of its present count
  once the count has risen since the core reset. A link reset that takes a
  marker in either direction therefore no longer leaves two clusters waiting
  for each other. Both ends of an east link must carry this repair: a cluster
  of release 1.3 built before it (build 9dd1bdd) sends bit 26 as 0.

.. list-table:: What software reads
   :header-rows: 1

   * - Register
     - 1.2 chip
     - 1.3 chip
   * - ``TILE_INFO`` bits 15:8, every tile, and ``INFO`` bits 15:8, the top
     - 0x12
     - 0x13
   * - ``CONTROL`` bit 2, every tile
     - always 0, a write of 1 has no effect
     - ``ONCE``

To stop the tiles, software that runs on both reads the revision first. On
0x13 it ends the stop with writes of 0x5 to ``CONTROL`` as *Yampah-LEC
interface* describes. On 0x12 it writes ``RUN`` to 1 and then to 0, which ends
the stop only while two ring frames take less than a design cycle (a ring of a
quarter of the ``clk_core`` frequency or faster), and otherwise needs a core
reset.

Of the hand-off views, every file of both levels changes except the abstracts'
outlines and pins. The resolved constraints now hold each mode's case values as
signed off, ``scan_en`` at 0 in ``func`` and at 1 in ``shift``.

Release 1.3 at 850 MHz is signed off with the release bars at both levels
with the link-marker repair (run signoff-11, build bd4871e), and that build
supersedes the first release of 1.3 (signoff-10, build 9dd1bdd). Its timing,
power and IR-drop figures are within 1% of release 1.2's or better: setup and
hold slack of +166.5 and +12.4 ps in the tile and +128.6 and +10.8 ps in the
cluster, and 144.72 mW per cluster at the workload (an estimate on typical
SRAM models) against 1.2's 145.14 mW. The chip budget below rests on release
1.2's sustained figures, and release 1.3's sustained power has not been
measured.

The 1 GHz grade, the low-power build and both derivatives build from 1.3's
sources too, and read ``REVISION`` 0x13. The 1 GHz grade is signed off with the
release bars at both levels with the link-marker repair (run signoff-12, build
52a91b7): setup and hold slack of +66.3 and +11.5 ps in the tile and +58.2 and
+14.1 ps in the cluster, and 157.77 mW per cluster at the workload (an
estimate on typical SRAM models). The low-power build is signed off with the
release bars at both levels with the repair too (run signoff-13, build
494e044): +86.6 and +15.0 ps in the tile, +84.8 and +10.0 ps in the cluster,
and 11.680 and 107.80 mW per tile and per cluster at the workload. Both
derivatives are not yet signed off with the repair. The sections below give the
figures as signed off on release 1.2, and the README gives the state of each
build.

1 GHz grade
~~~~~~~~~~~

The 1 GHz grade of release 1.2 is a drop-in for the 850 MHz part. Its
function, register map, ports and cycle behaviour are those of release 1.2, and
its outline, pins, pin order and pin shapes are those of the 1.2 abstract, so
the floorplan, the pin table above and the supply pins stay as they are. It is
a separate layout on new base layers, and both grades read ``REVISION`` 0x13 on release 1.3.
The chip tells its grade by its own part number, outside the cluster.

What you change for the 1 GHz grade:

- Run ``clk_core`` at 1 GHz. The cluster then makes ``clk_net`` at 500 MHz and
  ``clk_link_out`` at 250 MHz. ``clk_ring`` stays at 100 MHz, and scan shift at
  200 MHz.
- Take the grade's hand-off views: both timing models per corner, the
  netlists, parasitics, GDS and the constraints in its ``constraints/``
  folder. ``cluster_integration.sdc`` is the same for both grades.
- Give the west link between two 1 GHz clusters 388.8 ps for the spine and the
  skew between their ``clk_core`` pins, as at 850 MHz. Each cluster keeps
  290.6 ps of the 970 ps between the two registers, and its constraints set
  680 ps outside. Pair a 1 GHz cluster only with another 1 GHz cluster.
- The east port keeps 2.1 ns in and out against ``clk_link_out``, so the
  cluster keeps 4000 - 2100 - 120 = 1780 ps. The ring keeps 4.0 ns.

.. list-table:: Clocks inside the 1 GHz cluster at SS (``make cluster-clock-checks`` on cluster-20)
   :header-rows: 1

   * - Figure
     - Limit
     - ``func``
   * - ``clk_core`` pin to the latest register, tile registers included
     - 710 ps
     - 398.9 ps
   * - ``clk_core`` pin to the latest tile clock pin
     - 300 ps
     - 189.5 ps
   * - skew within ``clk_core`` / ``clk_net`` / ``clk_link``
     - 100 ps
     - 60.9 / 46.6 / 11.4 ps
   * - ``clk_ring`` at its registers, middle of early and late arrival
     -
     - 279.2 to 303.8 ps (skew 24.6 ps)
   * - worst skew at a crossing of ``clk_core``, ``clk_net`` and ``clk_link``
     - 100 ps
     - 42.0 ps

The hand-off of the grade lands in ``build/1ghz/handoff`` with the same files
as release 1.2's.

Low-power build
~~~~~~~~~~~~~~~

The low-power build of release 1.2 is a drop-in for the 850 MHz part at less
power. Its function, register map, ports, cycle behaviour and clocks are those
of release 1.2, and its outline, pins, pin order and pin shapes are those of
the 1.2 abstract. It is a separate layout on new base layers. Its registers'
clocks are gated where their enables are off, and the clock of each SRAM runs
only when the SRAM's output can change.

All three builds read ``REVISION`` 0x13 on release 1.3, so software cannot tell them apart.
The chip tells its build by its own part number, outside the cluster, and by
the hand-off it takes: the low-power views land in ``build/lp/handoff``.

What you change for the low-power build:

- Take the build's hand-off views: the GDS, the netlists, the DEF, the
  parasitics and both levels' timing models per corner. The constraints in
  ``constraints/`` and ``cluster_integration.sdc`` are release 1.2's.
- Take the sustained power of *Power at sustained evaluation* into the chip's
  budget. The table below gives the workload window of the build's goals.
- Nothing else: the floorplan, the pin table and the supply pins stay as they
  are, and the clocks keep release 1.2's periods.

The build assumes of the SRAM macros what their models do: an SRAM holds its
output while its clock is stopped. A macro that does not would need its chip
enable's gate widened, in the RTL, to every cycle whose output is read. In scan
shift every gate is open, as ``scan_en`` holds it.

.. list-table:: Power at the workload, typical corner, 850 MHz (estimate: SRAMs by their typical views)
   :header-rows: 1

   * - Level
     - Low-power build (signoff-07)
     - Release 1.2 (signoff-05)
     - Goal
   * - tile
     - 11.57 mW
     - 15.758 mW
     - 14.18 mW
   * - cluster, whole
     - 105.94 mW
     - 145.143 mW
     - 130.6 mW
   * - 16 clusters
     - about 1.7 W (16 x 105.94 mW)
     - about 2.3 W
     -
   * - 16 clusters, each SRAM counted once (power-once)
     - about 1.55 W (16 x 97.185 mW)
     - about 1.62 W (16 x 101.365 mW)
     -

The static drop at that power is 0.16% in the tile and 0.38% in the
cluster (signoff-07), against 1.2% and 1.8%.

Over the sustained part of the workload the build takes 15.531 mW per tile
and 138.136 mW per cluster, about 2.2 W for 16 clusters (power-sustained),
or about 1.58 W with each SRAM counted once (power-once).

Six-processor derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The six-processor derivative is a part of its own, not a drop-in: it evaluates
48 functions per ``clk_core`` cycle where release 1.2 evaluates 32, on a larger
outline. Its clocks, modes, ports, pin names, flits, register map and
constraints are release 1.2's, and so are its targets at 850 MHz.

What you change for the derivative:

- Names. The blocks are ``lec_tile_p6`` and ``lec_cluster_p6`` in the netlists,
  LEF, GDS and Liberty, so a chip library can hold them beside release 1.2's
  ``lec_tile`` and ``lec_cluster``. Take the derivative's hand-off, which
  lands in ``build/p6/handoff`` with the same files as release 1.2's; its
  register map gives the derivative's reset values of ``TILE_INFO`` and
  ``INFO``. The constraints and ``cluster_integration.sdc`` are release 1.2's.
- Outline. The cluster is 317.412 x 507.870 um (161,204 um2, 1.6:1), against
  272.484 x 436.050 um, and the tile inside it 73.764 x 145.260 um. It holds
  28 SRAM macros: three ``fakeram_256x128`` in each tile and the four
  ``fakeram_256x64`` of the top. The supply grid is release 1.2's, its M7 straps
  at the same width and pitch across the larger die; connect the chip's M8 to
  them as for release 1.2.
- Pin positions. Every pin keeps release 1.2's side and its place in the order
  along that side. The west and east pins stand 36.708 um further north,
  because the band between the tile rows is taller, and ``ring_in`` and
  ``ring_out`` 22.464 um further east, with the channel between ``u_tile_5``
  and ``u_tile_6``. Take the positions from the derivative's abstract or DEF.
- Power. Budget the derivative from its sustained figures below. A die of 16
  derivative clusters needs more than one of 16 release 1.2 clusters, mainly for
  the 24 instruction SRAMs.
- Compiler and loader. The rules of *Yampah-LEC interface*, section
  *Six-processor derivative*: local results at ``(s * 6 + p) mod 128``, which
  live 21 steps (processors 0 to 3) or 22 steps (processors 4 and 5), not 32;
  ``INSTR_ADDR.MEMORY`` 0 to 2, the third memory holding processors 4 and 5;
  send queue 16 nets and memory request queue 8 requests. A step of six sends
  queues at least two flits, and the send queue still leaves one flit per net
  cycle, so the stall term fires more often than at four processors; the cut
  net bound of 14 clocks holds, as before, only without contention. The
  derivative reads ``REVISION`` 0x13 like release 1.3, so a loader chooses its
  program image by ``ID`` (0x1EC6 here, 0x1EC0 in release 1.3) and ``REVISION``
  together, and can check ``TILE_INFO.PROCESSORS`` (6) of every tile.

.. list-table:: Power of the derivative over the sustained part of the workload, typical corner (estimate: SRAMs by their typical views)
   :header-rows: 1

   * - Level
     - Derivative (signoff-08; the same figures in the recording runs of tile_p6 and cluster_p6)
     - Release 1.2 (power-sustained)
   * - tile
     - 23.30 mW, 12 mW of it the specification's figure for three SRAMs and
       7.31 mW their models, which the figure counts a second time (15.99 mW
       with each SRAM counted once)
     - 15.906 mW
   * - cluster, whole
     - 205.86 mW
     - 146.600 mW
   * - 16 clusters
     - about 3.3 W (16 x 205.86 mW)
     - about 2.35 W
   * - 16 clusters, each SRAM counted once (power-once)
     - about 2.28 W (16 x 142.289 mW)
     - about 1.64 W (16 x 102.700 mW)

The static drop at that power is 0.25% in the tile and 0.65% in the
cluster (signoff-08), against 1.2% and 1.8%.

Deep-memory derivative
~~~~~~~~~~~~~~~~~~~~~~

The deep-memory derivative is a drop-in for release 1.2: the cluster keeps
release 1.2's outline (272.484 x 436.050 um), every pin with its layer, shape
and position, the pin order and the ports, and the tile inside it keeps release
1.2's outline and pins. Its clocks, modes, port budgets and targets at 850 MHz
are release 1.2's. It holds four times release 1.2's emulated memory, 256 Kbit,
with every word protected by a single-error-correcting code.

What you change for the derivative:

- Names. The blocks are ``lec_tile_dm`` and ``lec_cluster_dm`` in the netlists,
  LEF, GDS and Liberty. Take the derivative's hand-off from
  ``build/dm/handoff``. Its cluster constraints are ``constraints/dm/``, which
  differ from release 1.2's only in the derate of the typical-only SRAM view,
  given by the new macro's name; ``cluster_integration.sdc`` is release 1.2's.
- Macros. The top holds four ``fakeram7_2048x39`` (20.33 x 166.6 um) in place of
  the four ``fakeram_256x64``, in facing pairs in the band below the boundaries
  of tile columns 0 and 1 and of columns 2 and 3. Nothing outside the outline
  changes, and the chip's M8 connects to the M7 straps as for release 1.2.
- Register map. Node 8 gains the memory registers ``MEM_COMMAND``,
  ``MEM_STATUS``, ``MEM_SINGLES``, ``MEM_DOUBLES``, ``MEM_SINGLE_AT``,
  ``MEM_DOUBLE_AT`` and ``MEM_INJECT`` (registers 3 to 9), and ``ERRORS`` gains
  ``MEM_SINGLE`` and ``MEM_DOUBLE``. ``INFO`` reads 0x1ED0_1308. The hand-off's
  ``register_map.json`` and ``register_map.csv`` hold the derivative's map.
- Reset. A sweep clears every emulated memory after each core reset and takes
  2048 net cycles (4.82 us at 850 MHz), during which no memory request is
  served. Wait for ``MEM_STATUS`` to read 0x2 before you start the tiles on a
  program that reads memory it has not written, or let the tiles' first
  requests wait for the sweep. Scan shift writes the banks, and the core reset
  after it clears them.
- Compiler and loader. A bank is addressed by a 16-bit bit address, whose top
  two bits a program writes into ``M[4:3]`` of the memory request register.
  A program of release 1.2 that leaves ``M[4:3]`` at 0 reaches the first
  16 Kbit of each bank as before. The rule on a write and another tile's
  access to the same word holds for the 32-bit word. ``REVISION`` reads 0x12,
  so a loader chooses its image by ``ID`` (0x1ED0 here) and ``REVISION``
  together. Stop the tiles before you command a sweep.
- Memory errors. Poll ``ERRORS`` and the counts as your chip's software polls
  ``EAST_LOST``. A word that ``MEM_DOUBLE_AT`` names can no longer be written
  until the next sweep.
- Power. The recording runs give 15.90 mW per tile and 170.00 mW per cluster
  over the sustained window (run dm-record, typical corner, estimate: SRAMs by
  their typical views, each SRAM counted twice as for the other builds), about
  2.7 W for 16 clusters, against release 1.2's 146.600 mW. The top's four
  SRAMs take 33.2 mW by the plan's figure of 8.3 mW a macro. The figure with
  each SRAM counted once was not yet made for the derivative.
