cluster-00: flow on scratch data
================================

The cluster flow was first run end to end on scratch data outside the repository: a stand-in
lec_cluster with the real port list, the project's clock_div, clock_mux, clock_delay, sync_2ff and
sram_256x64, four fakeram_256x64, and a stand-in tile of 628 cells hardened to 68.04 x 134.46 um with
its pins on the south edge. The run settled the stage order, the hooks and the make targets, and it
produced the first flat timing and clock figures.

Three faults of the flow were found and mended here.

- The tiles were placed with ``place_macro -exact`` at positions off the M5 track grid, so the detailed
  router found no access point on 1,176 tile pins (DRT-0073). The columns now step on 0.432 um, a
  common multiple of the site width and the M5 pitch.
- The first timing-driven placement puts a buffer behind the scan input port, so the scan stitch may not
  expect the port on the net of ``u_tile_0/scan_in``.
- The divided trees started about 150 ps ahead of the core tree, whose registers wait for the tiles' own
  trees. The clock step now holds each divided tree back with delay buffers at its mux output.

::

   clock: clk_link held back by 13 buffers, mean arrival 395.4 ps to 617.3 ps, clk_core 611.2 ps
   clock: clk_net held back by 9 buffers, mean arrival 458.8 ps to 612.6 ps, clk_core 611.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-00
   * - Cells after synthesis
     - 6,377
   * - Setup and hold slack at 7_final
     - +116.1 ps, +13.7 ps
   * - Router violations
     - 0

The scratch tile balances neither its own trees nor its Liberty clock tree path against its registers,
so the flat skew checks failed on it (clk_core 196 ps in both modes). They were not judged further on
scratch data.
