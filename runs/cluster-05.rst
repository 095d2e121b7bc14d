cluster-05: dividers as clock gates
===================================

The RTL now builds every divider as a clock gate behind clock_div: a counter drives the enable of an
ICGx2 whose output is the divided clock, and in shift test_mode holds the gate open, so no bypass mux or
delay remains. The flow and the constraints were changed to match.

- The generated clocks sit on the gates' outputs, ``u_clock_reset/u_net_div/u_gate/u_icg/GCLK`` with
  ``-edges {1 2 5}`` and the link gate with ``-edges {1 2 9}``, since a gate passes one clk_core pulse and
  not a square wave. clk_link_out follows the link gate in both modes.
- The counters and the gates' clock pins hang on the port buffer's net, ahead of the core tree's root
  buffer. The bypass matching of cluster-02 is gone.
- The placement region beside the clock input takes the counters, the gates and the cells that synthesis
  put in front of a gate's enable. The buffers that the clock step inserts at the root join it, since the
  legalizer pushed them out of the region before (the port buffer ended 40 um from its pin in one trial,
  and the gate's enable path then took 313 ps).
- The west and east gearboxes now have regions of their own at their ends of the band, beside the port
  registers' regions, since overlapping regions stopped the detailed placement (DPL-0036).
- Each top chain now starts at the flop nearest its scan input pin. With the first flop of the serpentine
  order (a memory response register in the band's south-west corner) the scan_in[0] path met its func
  budget by 1.5 ps in the flat run.

With the gates, shift and func clock every register alike: the ECO added 270 hold buffers (520 in
cluster-04), and the skews are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-04
     - cluster-05
   * - Setup and hold at 7_final, func
     - +37.8 ps, +13.3 ps
     - +32.4 ps, +10.3 ps
   * - Flat worst setup, worst hold
     - +67.5 ps, +10.8 ps
     - +69.4 ps, +10.3 ps
   * - Insertion, func and shift
     - 436.2 ps, 436.2 ps
     - 392.4 ps, 392.4 ps
   * - Latest tile clock pin
     - 247.8 ps
     - 205.9 ps
   * - Skew within clk_core, func and shift
     - 61.8 ps, 61.8 ps
     - 52.7 ps, 52.7 ps
   * - Worst crossing skew, func and shift
     - 41.2 ps, 45.2 ps
     - 38.8 ps, 38.8 ps
   * - Router violations, global route overflow
     - 0, 2
     - 0, 2

Synthesis gave 15,221 cells with 4,463 registers. The drop estimate is unchanged (0.78% VDD, 1.38% VSS).
Sign-off's DRC passed on cluster-04's GDS (247 of 1,232 windows, 1,143 s), so the M6 to M7 via pitch holds.

Sign-off on this layout with signoff/cluster.toml:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed, 289 s
   PASS  constrained  19 of 19 items passed, 289 s
   PASS  exceptions   3 of 3 items passed, 289 s
   PASS  sdc          21 of 21 items passed, 290 s
   figures: period_ns=1.1765 setup_slack_ns=0.052198 hold_slack_ns=0.009381
   PASS  placement    4 of 4 items passed, 27 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  macros       11 of 11 items passed, 102 s
   PASS  routing      6 of 6 items passed, 295 s
   PASS  drc          3 of 3 items passed, 785 s

Power and the static drop could not be judged: the workload fails on the final netlist (a design cycle
takes 264 clk_core cycles, not 256), and the same bench failed on the RTL in the run of 09:47
(build/signoff/cl.bench), so the fault is not the layout's. The flow's own drop estimate stands in until
then. The own clock checks were seen to fail once more on a bad input: the scratch tile's netlist, whose
own divider the cluster's constraints no longer clock, left 256 registers with no clock (FAIL).
