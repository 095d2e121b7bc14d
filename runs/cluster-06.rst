cluster-06: the cluster around the tile of tile-09
===================================================

cluster-05 was floorplanned around the abstract of tile-08, 62.37 x 122.58 um, because the cluster kept the
file dates of the tile views that it copied and so saw nothing new when tile-09 landed. tile-09's abstract is
62.424 x 122.850 um. The cluster was laid out again from a clean build folder, and the view copy now copies a
view only when its content differs, so the stages follow the tile's content.

.. code-block:: text

   floorplan: tile 62.424 x 122.850 um, die 271.080 x 433.620 um, band 182.520 um tall, channels 5.400 um
   7_final: wns 77.4 hold 11.5 tns 0.0
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-05
     - cluster-06
   * - Setup and hold at 7_final, func
     - +32.4 ps, +10.3 ps
     - +77.4 ps, +11.5 ps
   * - Flat worst setup, worst hold, over modes and corners
     - +69.4 ps, +10.3 ps
     - +54.3 ps, +10.6 ps
   * - Insertion from the clk_core port, SS
     - 392.4 ps
     - 423.7 ps
   * - Skew within clk_core, func and shift
     - 53 ps
     - 37.3 ps, 39.8 ps
   * - Flat cells, SLVT share
     - 141,661, 0.6%
     - 142,551, 0.6%

The flat figures come from ``make cluster-flat-timing`` and ``make cluster-clock-checks`` on this layout with
the tile netlists and parasitics of tile-09. Every entry of the clock-pair table is positive.
