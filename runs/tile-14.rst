tile-14: metal-only change of release 1.2 on tile-13
====================================================

The stage ``8_metal`` (``make metal-tile``) starts from tile-13's ``7_final`` database, rebuilt from the release
1.1 sources, and makes the connections of ``eco/rev12/tile.tcl``: the ``WAITED`` register and its read from
nine spare gates and one spare flip-flop in groups 4 and 9, and revision bits 0 and 1 from their spare tie
cells. The nets that still carry the terms that the new logic needs were found by simulating the 1.1 netlist
and the RTL from the same random register and input values (4,096 patterns) and comparing each net with each
RTL term. ``token_missing[1]`` has no net of its own, since synthesis merged it with ``token_missing[0]``, and
the OR of the four terms lives only inside the stall logic, so the change builds it from three nets.

Four trials decided the routing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets changed
     - Layers with new or removed wires
     - Setup at ``8_metal``
   * - every changed net laid again, M2 to M4
     - 22
     - M1 to M6: the ERRORS write strobe ``_13641_`` lost its M5 and M6 wires
     - +90.0 ps
   * - nets that only gain pins keep their wires, M2 to M4
     - 22
     - M1 to M6: the router still laid ``_13641_`` again, because its kept wires lie above M4
     - not read
   * - the same, with the router allowed up to M6
     - 22
     - M1 to M6: ``_13641_`` kept, but new branches on M5 and M6
     - +70.7 ps
   * - the strobe built again from ``reg_valid && reg_write`` and the index select, M2 to M4
     - 23
     - M1 to M4
     - +95.9 ps

The last is the stage. The router lays a net again whenever its kept wires lie above the top layer that it may
use, so the change taps no net on M5 or M6 and rebuilds the strobe with one more gate. Every other net is held
as special wiring while the changed nets are routed, and the DEF of ``8_metal`` differs from tile-13's only in
the 23 changed nets: components, pins and special nets are equal, and the router reported no violation.

::

   metal: 11 spares taken, 23 nets changed
   [INFO DRT-0199]   Number of violations = 0.
   8_metal: wns 95.9 hold 10.2 tns 0.0

Setup fell from +157.1 to +95.9 ps at the stage's report. The worst path is now the new one, from the
token check near group 4 through ``eco12_token_missing``, about 75 um long, to the ``WAITED`` flip-flop in
group 9. No other path changed by more than a few picoseconds.

Two faults of the first trials were found by the spare check and fixed in the stage. The new database is read
from the spliced DEF, which carries neither ``dont_touch`` marks nor the core area, so 232 spares lost their
mark and the cluster's core shrank to its rows; the first session now writes both out and the last puts them
back. The abstract written from the DEF-read database lists the supply pins first, with the same shapes, so
the abstracts are compared pin by pin (``make metal-xor``) rather than as text.

The GDS comparison with tile-13 (``make metal-xor``) finds V1, M2, V2, M3, V3 and M4 changed and every other
layer equal, M1 included, since the new via landings on M1 lie inside the cells' pins. The spare check passes;
the farthest logic cell from a group that the change left whole is 16.41 um, beyond the plan's 15 um, and is
listed for the next base-layer release.
