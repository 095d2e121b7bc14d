west-input: the west input of the six-processor flat cluster
============================================================

The flat cluster timing of the six-processor derivative kept +17.4 ps of setup at SS (signoff-08), against
release 1.2's +44.7 ps (signoff-05), on the path from ``west_in_valid`` into ``u_west_gearbox/in_valid_q``. The
path was reported again in both builds with the router's timing engine, on the flat cluster (the top's final
netlist and parasitics with all eight tile copies, as ``make cluster-flat-timing`` loads them) and on the cluster
over the tile's timing views, which is what the cluster's own sign-off sees:

::

   make west-input-rev12          # release 1.2: build/eco/cluster, 9_metal, tile 8_metal
   make GRADE=p6 west-input       # derivative: build/p6/cluster, 8_eco (cluster-27)
   make west-input-compare
   make GRADE=p6 west-input-fault

Each session runs ``report_checks -fields {slew cap input_pins fanout} -digits 1 -format full_clock_expanded``
on the path, takes the report apart and holds the parts to the reported slack. Both builds gave the recorded
figures again (+44.7 and +17.4 ps flat, +95.2 and +75.8 ps over the tile's views), so the databases are those of
the sign-off runs. Four threads each, about 10 s a session.

Setup path at SS
----------------

.. list-table:: Worst setup path into ``u_west_gearbox/in_valid_q``, flat cluster, SS, in ps
   :header-rows: 1

   * - Part
     - Release 1.2
     - Six-processor
     - Change of slack
   * - Clock at the pin the input delay is set against
     - 377.6 (an instruction SRAM of ``u_tile_6``)
     - 454.5 (a processor register of ``u_tile_0``)
     - -76.9
   * - Input delay of the west port
     - 765.0
     - 765.0
     - 0
   * - Port, from the constraints' driving cell
     - 9.0
     - 6.1
     - +2.9
   * - Input buffer
     - 35.6
     - 34.0
     - +1.6
   * - Logic (``AND2x2``)
     - 31.2
     - 28.9
     - +2.3
   * - Hold buffers
     - 138.2 (4)
     - 156.1 (5)
     - -17.9
   * - Wires between the stages
     - 1.0
     - 0.9
     - +0.1
   * - Clock at the capture flop
     - 280.9 (10 buffers)
     - 343.0 (12 buffers)
     - +62.1
   * - Clock uncertainty
     - 35.3
     - 35.3
     - 0
   * - Library setup
     - 19.7
     - 21.1
     - -1.4
   * - Slack
     - +44.7
     - +17.4
     - -27.3

Each stage of the data path, wire and cell delay in ps (``build/*/cluster/west_input/west_flat_slow_setup.tsv``):

.. code-block:: text

   release 1.2                                   six-processor
   west_in_valid (port)          9.0             west_in_valid (port)          6.1
   input2912   BUFx2    0.5 + 35.6               input3441   BUFx2    0.4 + 34.0
   _27163_     AND2x2   0.4 + 31.2               hold6404    BUFx2    0.3 + 29.8
   hold3643    BUFx2    0.1 + 28.9               _27162_     AND2x2   0.0 + 28.9
   hold3644    BUFx4    0.0 + 39.0               hold4262    BUFx4    0.1 + 39.9
   hold6739    BUFx4    0.0 + 40.6               hold4263    BUFx2    0.0 + 29.7
   hold6928    BUFx2    0.0 + 29.7               hold4264    BUFx2    0.0 + 28.1
   in_valid_q  (D)      0.0                      hold6589    BUFx2    0.0 + 28.6
                                                 in_valid_q  (D)      0.1

The constraints set the west port's 765 ps against the mean clock arrival of the design (the reference pin of
``at_mean_arrival``). In the flat cluster that mean is set by the tiles' registers, which outnumber the top's, and
the tiles of the derivative take longer to reach: the insertion from ``clk_core`` is 481.8 ps at most against
387.1 ps. The capture flop stands at the west edge on a short branch of the top's tree. On the larger die that
branch grew by two buffers, and its clock arrives 62.1 ps later, but the mean arrives 76.9 ps later, so the path
loses 14.8 ps to the clock. Over the tile's timing views the mean is taken over the top's registers alone, and the
same path goes from +95.2 to +75.8 ps: the reference arrives 68.9 ps later (327.2 against 396.1 ps), so the
tiles' deeper trees add the other 8.0 ps in the flat view.

The data path lost 11.0 ps. The router's hold repair left five buffers on it, where release 1.2 has four (the
fifth, ``hold6404``, stands between the input buffer and the gate), which costs 17.9 ps. The port, the input
buffer, the gate and the wires are 6.9 ps faster together, mainly because the port's net is lighter (1.8 against
2.7 fF). The flop's setup time is 1.4 ps longer.

The distance from the port is no part of the loss. The west pins stand 36.72 um further north in the derivative
(y = 225.084 against 188.364 um), and the flop and its buffers moved with them:

.. code-block:: text

   west: lec_cluster port to flop 24.9 um straight, 28.3 um through the stages
   west: lec_cluster_p6 port to flop 21.1 um straight, 25.7 um through the stages

The wires between the stages carry 1.0 and 0.9 ps.

Hold
----

The same path keeps +49.9 and +66.9 ps of hold at FF flat (release 1.2, derivative), and +49.1 and +50.2 ps
over the tile's timing views, where the hold buffers give 55.5 ps (four) and 62.4 ps (five) at FF. The flow
repairs hold to a margin of 10 ps, so both builds carry about 40 ps of hold beyond it on this path. One hold
buffer less in the derivative (11 to 16 ps at FF, 28 to 40 ps at SS) would give back about 30 ps of setup and
still meet hold. That would change a released layout and was not made.

Cause
-----

Of the 27.3 ps, 14.8 ps come from the clock (the input budget's reference moved later than the west flop's
clock, by the tiles' deeper trees and the top's larger die), 17.9 ps from the fifth hold buffer and 1.4 ps from
the flop's setup time, less 6.9 ps that the port's stages gained. The parts add up to -27.2 ps, 0.1 ps off the
slack's change because each part is rounded to 0.1 ps.

``make GRADE=p6 west-input-fault`` ran a session on an endpoint that the cluster lacks and a comparison without
tables, and both failed:

.. code-block:: text

   west: u_west_gearbox/no_such_q*/D matches 0 pins, not one
   west compare: FAIL, no table build/p6/cluster/west_input_fault/west_flat_slow_setup.tsv; run make west-input for that build
   west: both failed, as they must

For the deep-memory cluster, run ``make GRADE=dm west-input`` on its final database and then ``make
west-input-compare WEST_OTHER=build/dm/cluster/west_input``. Not run: the shift mode, whose west port budget
differs, and any path of the west port other than this one.
