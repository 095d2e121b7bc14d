signoff-06: the 1 GHz grade of release 1.2 from a clean checkout
================================================================

``make release-1ghz`` ran once from a fresh clone of commit 3a87f18, with ``build/`` empty and the thread counts
pinned (eight for each layout stage of release 1.2, seven for the grade's, twelve for the sign-off command). It
rebuilt the release 1.2 layouts in one make call and the grade's in another beside it, held the 1.2 layouts to
their recorded digests, ran the sign-off command on both levels of the grade with the release bars, ran the
project's own checks, and built and read back the grade's hand-off views. It took 61 minutes:

.. code-block:: text

   base: the rebuilt release 1.1 layouts equal the recorded ones (4 files)
   base: the copy with a moved cell failed, as it must
   final: the rebuilt release 1.2 layouts equal the recorded ones (4 files)
   final: the copy with a moved cell failed, as it must
   SIGNOFF PASS tile_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       18 of 18 items passed (each level)
   PASS  frozen       4 of 4 items passed (cluster: pins, pin order, outline, ports against the 1.2 DEF)
   lef lec_tile: PASS, outline and 156 pins equal
   lef lec_cluster: PASS, outline and 184 pins equal
   abstract: the cluster abstract with a moved pin failed, as it must
   waited: PASS, and the clear-wins copy failed (5 of 13 checks)
   spares tile: PASS, farthest logic cell 8.36 um from a whole group
   spares cluster: PASS, farthest logic cell 23.18 um from a whole group
   own checks: PASS
   readback: PASS

The grade's layouts are tile-16 and cluster-20: the clean run's final DEF and netlist of each level equal those
of the builds that the configurations were recorded on, digest for digest.

Two earlier tries stopped before any sign-off. From a80cc82, the two layout builds ran under ``make -j 2``, and
each make call then started its cluster before its tile's views existed; fbcb9f4 runs them as two ordered calls
side by side. From fbcb9f4, the rebuilt release 1.1 cluster missed its recorded digest: the grade's 50 ps setup
margin for the cluster's repairs was a target setting that also reached release 1.2's cluster stages, and
``base-check`` stopped the run. 3a87f18 sets it in the grade's make call alone, and nothing else changed.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-05 (release 1.2, 850 MHz)
     - signoff-06 (1 GHz grade)
   * - Tile setup, hold slack at sign-off
     - +110.5 ps, +11.4 ps
     - +50.1 ps, +12.0 ps
   * - Cluster setup, hold slack at sign-off
     - +96.5 ps, +11.1 ps
     - +64.3 ps, +12.4 ps
   * - Worst entries of the clock-pair tables, setup / hold: tile alone, cluster on the tile's model, flat
     - +95.9 / +10.2, +95.2 / +13.1, +44.7 / +11.8 ps
     - +44.8 / +12.4, +60.2 / +13.1, +5.0 / +8.8 ps
   * - West ports, setup at SS, on the tile's model / flat: in, out
     - +95.2 / +44.7 ps, +190.6 / +214.7 ps
     - +60.2 / +5.0 ps, +92.0 / +119.2 ps
   * - West ports, hold at FF, flat: in, out
     - +22.0 ps, +52.9 ps
     - +43.2 ps, +22.9 ps
   * - East ports, setup at SS: in, out
     - +1417.7 ps, +2198.8 ps
     - +1087.5 ps, +1489.9 ps
   * - East ports, hold at FF: in, out
     - +83.7 ps, +46.3 ps
     - +81.0 ps, +47.5 ps
   * - Insertion from the ``clk_core`` port, SS
     - 388.9 ps
     - 398.9 ps
   * - Skew within ``clk_core``, at crossings
     - 68.8 ps, 49.9 ps
     - 60.9 ps, 42.0 ps
   * - Cells of the cluster with its tiles: RVT, LVT, SLVT (share)
     - 141,292, 4,486, 840 (0.6%)
     - 138,998, 6,670, 2,051 (1.4%)
   * - Cell area of the cluster with its tiles: RVT, LVT, SLVT
     - 19,944.3, 499.2, 95.4 um2
     - 19,744.1, 738.5, 219.6 um2
   * - Tile cells, SLVT share
     - 15,498, 0.4%
     - 15,572, 0.6%
   * - Tile utilization at the floorplan, at placement, after layout with the spares
     - 47.6%, 50.9%, 52.1%
     - 47.1%, 50.8%, 52.5%
   * - Power at the workload (typical), tile and cluster
     - 15.8 mW, 145.1 mW
     - 17.1 mW, 157.1 mW
   * - Static IR drop, tile and cluster
     - 0.22%, 0.52%
     - 0.25%, 0.56%
   * - Spares, tile: groups, cells, farthest logic cell from a whole group
     - 20, 288, 16.41 um (once the change used 11)
     - 33, 503, 8.36 um
   * - Spares, top: groups, cells, farthest logic cell from a whole group
     - 876 cells, 21.48 um
     - 61, 923 cells, 23.18 um
   * - Mutants caught, all / control: tile, cluster
     - 29 / 17, 29 / 18
     - 29 / 17, 29 / 18
   * - CI time
     - 22.8 minutes alone (ci-04)
     - 12.6 minutes alone (ci-05, commit 07c679e)

The port figures come from ``scripts/path_classes.tcl`` with classes of the west and east ports, each grade on
its own constraints and layouts (the 1.2 figures on the rebuilt tile-14 and cluster-14). Power and IR drop rest
on the SRAMs' typical-only views and are estimates.

Mutant survivors
----------------

The draw is that of signoff-05, since the RTL and the bench are the same, and so are the survivors: tile 11 (a
clock gate's test pin, shift only), 98 (the memory port's response-ready register), 107 (bit 15 of the
design-cycle counter) and 108 (the ring node's gap decode); cluster 17 (a divider clear), 93 (a response-data
load) and 106 (``rx_ready_q`` loaded on the other edges).

``make survivors``, run at commit 7ee1b57 on the same sources and outside this run, proves three of them
equivalent to the original, from a start of zeros, in 9 minutes 40 seconds. Each proof has a fault task that
must find a difference, and did.

- Tile 108 (``ring_node.sv`` line 116, ``count_q == GAP_START`` stuck at 1): equal at every output in every
  cycle with ``node_id`` held, as every instance ties it. With ``node_id`` free the mutant differs at step 139.
  The equivalence checker left this one undecided (no relation found between the registers), so the proofs run
  in SBY with ABC's pdr.
- Cluster 93 (``mem_port.sv`` line 172, the response data loaded on every ``clk_core`` edge): in functional
  mode the memory block never answers a tile in a net cycle where that tile's previous response is valid, and
  with that proved, every memory port writes the same receive slots. That ``rsp_data_q`` is read only through
  the receive slot and ``hit``, which includes the valid bit, rests on a reading of the RTL (``mem_port.sv``
  lines 194 to 196, ``window.sv`` lines 76 to 78 and 94).
- Cluster 106 (``net_port.sv`` line 133, ``rx_ready_q`` loaded between net edges): in functional mode the
  crossbar's ready registers differ only in the first four ``clk_core`` cycles after the core reset, and no
  flit requests a tile's output then. That ``rx_ready_q`` reaches only the crossbar's ``ready_q``, read only as
  the mask of that output's requests, rests on a reading (``net_port.sv`` line 147, ``xbar_output.sv`` line
  109). With ``test_mode`` free the mutant differs, by a pulse just after the reset, which the interface rules
  out in normal use.

Tile 11 (shift only), 98 (a register that differs only between net edges, where nothing samples it), 107 (bit 15
of a counter that no short run reaches) and cluster 17 (a divider clear inside the reset) stay survivors for the
reasons in signoff-03 and signoff-05.

Not checked
-----------

DRC is judged on the command's sample of windows (36 of 91 for the tile, 247 of 1,232 for the cluster), as for
every block. The 1.2 layouts were rebuilt and held to their digests, but not signed off again in this run;
signoff-05 signed them off and nothing that their build reads has changed (``make inputs-check``).
