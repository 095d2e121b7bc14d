signoff-03: make release from a clean checkout
==============================================

``make release`` ran once from a fresh clone of commit 6900c75, with ``build/`` empty and the thread counts
pinned (eight for each layout stage and for synthesis, twelve for the sign-off command). It synthesized and
laid out the tile and then the cluster from RTL to GDS, the cluster with its ECO round, ran the sign-off
command at each level with the release bars (``signoff run NAME.toml --release``, which ``make signoff`` now
uses), ran the project's own checks (``make own-checks``), and built and read back the hand-off views. It took
83 minutes. Both levels signed off, with nothing on the pending lists:

.. code-block:: text

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
           die_area_um2/min  1.1882e+05 (at least 1.17e+05)
           die_area_um2/max  1.1882e+05 (at most 1.189e+05)
   PASS  record       18 of 18 items passed, 0 s
   own checks: PASS
   readback: PASS

The tile's die is 7,698.9 um2 against its goal of 7,600 to 7,700 um2, and the goals check passed at both
levels. Not applicable: ``frozen`` (nothing is frozen), ``antenna`` (ASAP7 has no antenna rules), ``rebuilt``
(no committed view) and ``faults`` (no fault of the project's own).

What differed from the stage-by-stage build
-------------------------------------------

Nothing that any figure shows. The tile's final DEF, netlist, abstract and slow model were already identical
between tile-11 and tile-12, and the clean run's stage reports equal tile-12's. The cluster's stage reports
equal those of cluster-12, the stage-by-stage trial at the same thread count, from the floorplan
(``wns 146.1``) to the ECO round (``wns 2391.8 hold 11.7``), and both global routes again ended with zero
overflow. The one difference is the tile's GDS, which carries the time it was written, so the cluster's
``levels`` check needs the tile's own run on the same build, as ``make signoff`` runs it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02, tile
     - signoff-03, tile
     - signoff-02, cluster
     - signoff-03, cluster
   * - Setup, hold slack at sign-off
     - +190.9 ps, +12.5 ps
     - +190.9 ps, +12.5 ps
     - +141.3 ps, +11.6 ps
     - +129.7 ps, +10.7 ps
   * - Power at the workload (typical), static IR drop VDD / VSS
     - 15.6 mW, 0.22% / 0.19%
     - 15.6 mW, 0.22% / 0.19%
     - 144.0 mW, 0.51% / 0.50%
     - 144.0 mW, 0.51% / 0.50%
   * - Die area
     - 7,698.9 um2
     - 7,698.9 um2
     - 118,817 um2
     - 118,817 um2
   * - Core area, cell area of the level's own cells
     - 7,302.6 um2, 2,093.8 um2
     - 7,302.6 um2, 2,093.8 um2
     - 49,072 um2, 3,392 um2
     - 47,747 um2, 3,425 um2
   * - Wire length
     - 118,738 um
     - 118,738 um
     - 320,150 um
     - 324,085 um
   * - Bench runs, coverage of lines and branches
     - 11, 100% / 100%
     - 12, 100% / 100%
     - 11, 99.8% / 99.6%
     - 12, 100% / 100%
   * - Gate-level simulation items
     - 22
     - 24
     - 22
     - 24
   * - Mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
     - 29 of 30 / 18 of 20
   * - DRC windows checked
     - 36 of 91
     - 36 of 91
     - 247 of 1,232
     - 247 of 1,232

The cluster's worst setup path at sign-off is ``scan_in[0]`` to ``u_tile_0/scan_in[0]`` under the west port
budget, and the worst output path the functional path from the last flop of chain 0 to ``scan_out[0]``. Both
moved with the tile rows of cluster-12. Power and IR drop rest on the SRAMs' typical-only views and are
estimates.

Slack tables
------------

Each table has 50 rows (25 clock pairs, setup and hold) in four columns (``func`` and ``shift``, SS and FF).
No entry is negative, and every ``-`` carries a note: a clock that the mode does not define, a pair that the
exception in a named line of the constraints cuts (the ring's crossings, hold only), or a pair with no path
even with its exceptions taken off.

.. code-block:: text

   tile alone (make tile-slack-table)           func_slow    func_fast   shift_slow   shift_fast
   clk_core -> clk_core setup                       181.4        313.7       2599.8       2728.5
   clk_core -> clk_net setup                        330.3        723.6           -a           -a
   worst setup                                      181.4        313.7       2438.5       2664.4
   worst hold                                        32.4         13.1         32.4         13.1

   cluster on the tile's model (make cluster-model-timing)
   clk_core -> clk_core setup                       130.9        248.9       2390.7       2894.3
   worst setup                                      104.7        248.3       2390.7       2894.3
   worst hold                                        38.4         11.7         38.4         11.7

   flat cluster (make cluster-flat-timing), clk_net on the crossbar's and the 8 tiles' divider gates
   clk_core -> clk_core setup                        65.8        222.5       2397.1       2892.8
   clk_core -> clk_net setup                        142.9        629.7           -a           -a
   clk_net -> clk_core setup                        155.8        268.7           -a           -a
   clk_link -> clk_link_out setup                  2178.6       2322.8           -a           -a
   clk_ring -> clk_core setup                       495.8        846.3       4319.3       4669.8
   clk_ring -> clk_core hold                           -e           -e           -f           -f
   worst setup                                       65.8        222.5       2397.1       2892.8
   worst hold                                        32.4         11.7         32.4         11.7

With the cut taken off, ``clk_ring`` to ``clk_core`` hold reads -6.0 ps (SS) and -6.9 ps (FF) into the first
stage of a ring synchronizer, which is what an asynchronous crossing shows, and is why the constraints cut it
with a written reason. The flat timing uses one ``clk_net`` for all nine divider gates, which assumes the
dividers in phase, as the divider-phase simulation shows after reset and after scan shift.

Own checks and hand-off
-----------------------

Scan shift passed through both chains of the tile (1,910 and 70 flops) and of the cluster (19,735 and 633),
the divider phase on the RTL and on the routed cluster after power-up, core reset and scan shift, and the
four-state reset simulation. ``make cluster-clock-checks`` gave 393.4 ps of insertion from the ``clk_core``
port (limit 710 ps), 71.0 ps of skew within ``clk_core``, 52.9 ps at crossings (limit 100 ps), and an SLVT
share of 0.5% of 143,438 cells. The flat cluster is at 24.5% utilization, the tile at 57.3% after layout.

The read-back placed both abstracts (154 tile pins, all south; 182 cluster pins, 45 west, 135 east, 2 south),
found each GDS within its abstract's size, and compared the timing models with the netlists and parasitics.
The tile's model differs by at most 0.7 ps (SS) and 0.2 ps (FF). The cluster's differs by up to 44.3 ps (SS)
and 24.5 ps (FF), on the east ports, where it is pessimistic because it cannot share the clock path of the
forwarded ``clk_link_out`` with the east registers. No port of either model is more than 0.1 ps optimistic.

Mutant survivors
----------------

The new checks of the bench catch the east gearbox's empty-flit skip, the send-queue entry written by a
processor that does not send, and the slot clear. Each was shown to fail on a copy of the RTL with that
mutation. These survive, for the reasons given:

- Tile 11, a clock gate's test pin stuck at 0: it acts only in shift mode, and the RTL that the mutants run
  on has no scan chains. ``make scan-shift`` shifts through the gates on the routed netlists.
- Tile 98, the memory port's response-ready register inverted: the output toggles in every ``clk_core``
  cycle but is 1 at every net edge, the only time the arbiter samples it, so nothing changes at the
  cluster's ports. A check bound inside the tile caught it, and the sign-off's design check refuses a bench
  that reaches inside the design.
- Tile 107, bit 15 of the design-cycle counter: it needs 32,768 design cycles, about 8.4 million ``clk_core``
  cycles or six minutes of bench, and the counter cannot be preset.
- Tile 108, the ring node's gap decode: from a reading of the RTL it is equivalent, because ``hit_q`` is read
  only at frame bits 54 and 55, both versions hold the same value from bit 12 on, and both clear it at every
  start bit, whatever the gap. The sign-off command did not prove it equivalent, and no gap sweep was added,
  since none could catch an equivalent mutant.
- Cluster 18, a divider clear stuck: the extra ``clk_net`` pulses come only while the clear is high, inside
  the core reset, where every register they clock is held, or just after ``test_mode`` falls, when the state
  is the shifted one, which the specification leaves undefined.
- Cluster 93, a response-data register loaded on every edge: the memory block holds a tile's response for at
  least three net cycles, so the extra loads capture the same value (from a reading of the RTL).
- Cluster 106, ``rx_ready_q`` loaded on the other edges: it loads only its reset value, one ``clk_core``
  cycle apart around tile 2's reset edges, while the crossbar is in reset and holds nothing for the tile.

Not checked
-----------

DRC is judged on the command's sample of windows (36 of 91 and 247 of 1,232), as for every block. CI ran at
commit ec0df17, not on this run's commit (``runs/ci-01.rst``).
