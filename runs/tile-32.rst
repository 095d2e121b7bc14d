tile-32: the deep-memory tile on a trial netlist
================================================

The run builds the derivative's tile with ``make GRADE=dm DM_RTL_DIR=build/dm/trial/b DM_BUILD=build/dm/trial
tile``, on a trial RTL made before the derivative's RTL patch was written. The trial renames ``lec_tile`` to
``lec_tile_dm`` and keeps request register bits 4:3, which go out as request bits 4:3 (``mem_port``); its cluster
part is described in ``runs/cluster-28.rst``. The trial RTL is not the derivative's, and none of it is kept.

The tile's floorplan, settings and scripts are release 1.2's (``flow/dm/tile`` sources ``flow/tile``), with only
the block's name changed. Synthesis gave 13,630 cells and 1,995 registers, against 13,612 and 1,982 for release
1.2's RTL, so the outline holds:

::

   floorplan: core 60.372 x 120.960 um, cells 1951.3 um2, free 4082.8 um2, utilization 47.8% (start 48%)
   floorplan: 154 pins on M5 along the south edge, 0.366 um apart
   4_2_place: wns 77.3 hold -0.5 tns 0.0
   6_1_groute: wns 145.6 hold 10.8 tns 0.0
   7_final: wns 174.1 hold 11.4 tns 0.0
   ir: pass VSS: worst drop 4.84 mV, 0.69% (at most 1.2%)

The abstract equals release 1.2's in outline and pins, compared under the derivative's name with ``make GRADE=dm
tile-pins-equal`` against the tile of release 1.2's final build:

::

   lef lec_tile_dm: PASS, outline and 156 pins equal in build/dm/trial/pins/lec_tile_rev12.lef and build/dm/trial/tile/results/lec_tile_dm.lef

Not checked here: the sign-off command, which reads the patched sources of ``make dm-src``, and every own check of
the tile. The figures belong to the trial netlist and stand only for the floorplan.
