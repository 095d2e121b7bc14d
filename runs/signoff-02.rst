signoff-02: whole sign-off of both levels
==========================================

The sign-off command ran whole on the tile and then on the cluster, from the layouts of tile-11 and
cluster-11 and the bench of commit f3787d2 (``signoff run signoff/tile.toml --record``, then
``signoff/cluster.toml --record``). Both levels signed off:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed, 2442 s
           all: 90 % (at least 85), 27 of 30 caught
           control: 85 % (at least 70), 17 of 20 caught
   PASS  levels       1 of 1 items passed, 0 s

Before these runs, ``--only`` runs had found two faults that the whole runs then confirmed as fixed. The
cluster's DRC found M4.S.2 markers at the east SRAM's pins in every tile copy (tile-11), and the power check's
workload, with ``clk_ring`` at 10 ns, failed the bench's design-cycle check because a link's cycle marker
delayed the net behind it by one cycle (the specification now allows one flit time for that). The bench's new
tests raised the mutants caught from 18 to 29 of 30 at the tile and from 20 to 27 of 30 at the cluster.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Cluster
   * - Setup, hold slack
     - +190.9 ps, +12.5 ps
     - +141.3 ps, +11.6 ps
   * - Power at the workload (typical), static IR drop VDD / VSS
     - 15.6 mW, 0.22% / 0.19%
     - 144.0 mW, 0.51% / 0.50%
   * - DRC windows checked, LVS
     - 36 of 91, pass
     - 247 of 1,232, pass
   * - Bench, coverage, gate-level simulation
     - pass, pass (100% of lines and branches), pass (22 items)
     - pass, pass, pass (22 items)
   * - Mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - Cells after sign-off's synthesis
     - 13,659
     - 15,488

The survivors are a clock gate's test pin, which acts only in shift mode, the top bit of the 16-bit
design-cycle counter, a memory port's response-ready register that only matters between net edges, the ring
node's gap decode, one send-queue entry written by a processor that does not send, a divider clear whose extra
pulses fall inside the core reset, a slot clear hidden by the program's reuse of one slot in both parities, the
east gearbox's empty-flit skip, which costs one net cycle that nothing checks, and a response-data register
loaded on every edge. DRC checks a sample of windows, as the command does for every block. Not run in this
round: the ``--release`` bars.
