tile-09: clock-gate divider
===========================

The divider is back in the RTL as a clock gate: ``u_clock_div`` counts ``clk_core`` cycles in ``count_q``
and opens the kit gate ``u_clock_div/u_gate/u_icg`` every other cycle, with ``test_mode`` on its test enable.
``clk_net`` is now a generated clock with edges 1, 2 and 5 of ``clk_core`` on the gate's ``GCLK`` pin, and
only ``u_net_port/read_ptr_q`` (four registers) runs on it. The gate stays on the port net ahead of the root
buffer, and ``clear_q`` and ``count_q`` stay off the chains.

The tree builder balances each tree alone. With a tree of one buffer behind the gate, the four ``clk_net``
registers arrived 113 ps ahead of the core tree at the slow corner:

::

   5_cts: slow clk_core mean arrival 200.5
   5_cts: slow clk_net mean arrival 87.8

The clock script now puts delay cells (``BUFx2``, kept by dont_touch) between the gate and its tree until
the mean arrival of ``clk_net`` is within 8 ps of that of ``clk_core`` at the slow corner. Five cells were
needed. With the limit set to two cells the stage stops, as it should:

::

   clock: 5 delay cells behind the gate, clk_net 1.2 ps from clk_core's mean 200.5 ps
   Error: cts.tcl, 8 clock: clk_net still 67.2 ps early

The timer passes no edge through a gate whose test enable is held at 1, so in ``shift`` the four registers
drop out of the flow's own timing. The shift figures of ``make tile-clocks`` are therefore taken with
``test_mode`` free, and they count 1,907 registers on ``clk_core`` against 1,903 in ``func``. The global
route had no overflow, and the detailed route ended with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-08
     - tile-09
   * - Cells after synthesis
     - 13,558
     - 13,506
   * - Setup and hold slack after global routing
     - not recorded
     - +141.3 ps, +10.2 ps
   * - Final setup and hold slack, flow
     - +130.5 ps, +10.8 ps
     - +174.8 ps, +10.6 ps
   * - Setup and hold slack, sign-off (worst mode and corner)
     - +140.3 ps, +10.6 ps
     - +181.0 ps, +10.2 ps
   * - Router violations
     - 0
     - 0
   * - clk_core insertion and skew, func, slow
     - 208.4 ps, 16.0 ps
     - 217.2 ps, 12.1 ps
   * - clk_core and clk_net skew, func, slow and fast
     - no clk_net
     - 12.1 ps, 13.8 ps
   * - clk_core skew with the clk_net registers, shift, slow and fast
     - no clk_net
     - 12.1 ps, 13.8 ps
   * - Clock slew at a register, typical
     - 46.9 ps
     - 44.4 ps
   * - Supply drop VDD / VSS
     - 0.62% / 0.70%
     - 0.64% / 0.56%
   * - Utilization at the floorplan and at the end
     - 48.0%, 51.3%
     - 47.8%, 51.3%

Sign-off (``--only logic,timing,layout,decks,project``) passes the 20 checks that do not need the workload,
and fails ``power``, ``ir`` and ``goals``, which do. The first run could not build the cluster bench, which
holds ``fakeram_256x64``, so that macro now has a ``[[macro]]`` entry with its model. The
second run (with ``--record``, which wrote the tile's rows of ``runs/signoff.csv``) built the bench, and the
workload then failed on the final netlist:

::

   ERROR cycle 66252: net of tile 0 step 0 came 264 cycles after the one of the cycle previous (cycle 4)
   FIGURE design_cycle_clocks 264

An RTL build of the same bench, made by hand from sign-off's build command with the tile's RTL in place of
its netlist, prints the same lines at the same cycles, so the 264 cycles come from the RTL or the bench and
not from the layout.

The supply drop at the workload's power and the design-cycle goal stay unchecked until the workload passes.
The hold slack is 10 ps at the fast corner, which leaves 4 to 6 ps once the tile is timed flat in the
cluster.
