tile-10: late steps and cycle markers
=====================================

The tile RTL gained the rules of the second plan review: late steps (242 to 255) send with the next design
cycle's parity and wait for ``cycle_go``, and the memory port queues a cycle marker at step 0. Synthesis gave
13,661 cells with 1,982 registers, 155 more than tile-09.

The first placement of the new netlist left one vertical edge over in the global route, in the column of
the M5 supply strap pair at x = 28.4 um, just above the window's south band:

::

   violation type: Vertical congestion
     comment: capacity:16 usage:17 congestion:1
     bbox = (28.5000, 54.1500) - (29.0700, 54.7200) on Layer -
   M3              197132         63451           32.19%             0 /  1 /  1

The router's via stacks from the M2 rails up to each M5 strap close M3 tracks at every row, and the
junction of the inverted T carries the read ports' vertical wiring (tile-05 found the same column). Three
changes were tried from the saved clock-tree or floorplan database, each judged at global routing:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Setup after global routing
     - Result
   * - none (density 0.55, M3 reserve 0.15)
     - 1
     - +83.5 ps
     - stopped before detailed routing
   * - M3 reserve 0.10
     - 1
     - +81.2 ps
     - stopped before detailed routing
   * - placement density 0.52
     - 2
     - +118.6 ps
     - stopped before detailed routing
   * - density 0.52, M5 strap pitch 10.8 um
     - 0
     - +171.8 ps
     - routed, but the supply drop on VSS reached 2.11% (limit 1.2%)
   * - density 0.52, M3 reserve 0.05
     - 0
     - +118.7 ps
     - routed without a marker, kept

M3 carries 31% of its capacity over the whole tile, so its reserve for detailed routing was lowered to 5%,
and the lower placement density is kept because it moved the hot spot off the strap column. The detailed
router ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-09
     - tile-10
   * - Cells after synthesis
     - 13,506
     - 13,661
   * - Utilization at global placement (own check)
     - 47.8%
     - 50.1%
   * - Final setup and hold slack, flow
     - +174.8 ps, +10.6 ps
     - +143.2 ps, +10.0 ps
   * - Router violations
     - 0
     - 0
   * - clk_core insertion and skew, func, slow
     - 217.2 ps, 12.1 ps
     - 222.0 ps, 13.3 ps
   * - clk_core and clk_net skew, func, slow
     - 12.1 ps
     - 28.1 ps
   * - Clock slew at a register, typical
     - 44.4 ps
     - 39.9 ps
   * - Supply drop VDD / VSS
     - 0.64% / 0.56%
     - 0.58% / 0.53%

The figures are the flow's own (``make tile``, ``make check-tile``). Sign-off has not yet run on this layout.
