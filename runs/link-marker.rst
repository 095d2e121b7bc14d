link-marker: the east cycle markers that a link reset takes, and their test
===========================================================================

Release 1.3's barrier judged the first east marker after a link reset by its parity: it counted the marker only
when the last one counted had parity 0, and took a marker of parity 1 for one sent again when the last one
counted had parity 1. The east port cleared its parity level in the reset, and a port sent a marker again after
the reset only at local parity 1. So a far cluster whose marker of an even design cycle ``d`` was lost in its
link PCS sent nothing again, and its marker of ``d + 1`` was taken for a repeat of ``d - 1``: this cluster's
tiles stood at step 0 of ``d + 1`` and the far cluster waited for their marker of ``d + 1``. A far cluster that
lost this cluster's marker of an even design cycle in its own reset waited in the same way. From one parity bit
the barrier cannot tell a far cluster that sends its marker again from one that has moved on by two.

The repair (``eco/rev13/link_marker_rtl.patch``, applied after release 1.3's own patches):

- ``cycle_barrier`` keeps a two-bit local count (its bit 0 is the local parity, which the west port still sends)
  and a bit set once the count has risen since the core reset. It counts each east marker as the difference
  between the count that the marker carries and the last count seen, modulo 4: 0 for a marker sent again, 1 for
  the next one, 2 for one that follows a marker that the reset took. The barrier rules keep that difference at
  2 or less: a far cluster starts ``F`` only once this cluster has started ``F - 1``, and this cluster's tiles
  start ``L`` only once it has counted the far cluster's ``L - 1``, so ``F`` is at most two above the last count
  seen and never below it.
- ``east_gearbox`` sends each marker with its count in bits 27 (bit 0) and 26 (bit 1). In a link reset it sets
  the count of the last marker sent to one below the present local count once the count has risen, so that it
  owes exactly the marker of the present count when the link comes up, and nothing after a core reset. It keeps
  the count of the last marker received in a register that only the core reset clears, and takes a marker only
  outside the link reset.
- ``lec_cluster`` wires the count, the risen bit and the core reset to the port, and the barrier no longer takes
  the east port's reset.

The bench (``eco/rev13/link_marker_tb.patch``) checks the count of each east marker that the cluster sends (the
next count, or after a link reset the same count or two more once), counts the design cycles of the partner's
markers from their counts, and checks at the end that the east markers count every design cycle that the
barrier tiles started, link resets or not. The partner and the neighbor send their markers with counts. Test
``reset_link_marker`` runs inside the ``reset_link`` run after ``reset_link_hold``, and alone by its name. Each of
its first three cases sets ``BARRIER_MASK`` to 0x2FF with the east neighbor paced by the cluster's markers and a program
that awaits nothing across the links, lets the neighbor start design cycle ``d`` and hold its link so that its
marker of ``d`` waits in its PCS, waits until this cluster has started ``d`` and its tiles stand at step 0 of
``d + 1``, then holds ``rst_link_n`` low for 4 to 7 ``clk_link`` cycles and empties the neighbor's queue. It then
waits for tile 1 to reach step 2 of ``d + 2`` and for the cluster's markers of ``d + 1`` and ``d + 2``:

- case 0, ``d`` = 4: the neighbor sends nothing again, and its marker of 5 follows once it starts 5 (the case
  reported);
- case 1, ``d`` = 4: the neighbor sends its marker of 4 again after the reset, as a cluster with the repair does;
- case 2, ``d`` = 5: the reset also takes this cluster's marker of 5 in the neighbor's PCS, so the neighbor waits
  for this cluster to send it again, and sends its own again.

Runs
----

Each run is the sign-off command's bench check (``--only bench``) of ``cluster_rev13`` in a clone of the
repository whose ``build/rev13/src`` held the sources named, and for *old format* also the bench binary of that
check run alone with ``+test=reset_link_marker``.

- *link* (the repaired sources, commit abaee78's patches): ``PASS bench 16 of 16 items passed, 509 s``. In
  ``reset_link`` the cases log "the cluster went on past cycle 6, neighbor at cycle 6", "... past cycle 6,
  neighbor at cycle 5" and "... past cycle 7, neighbor at cycle 6", and each then stops and passes the final
  checks. The ``reset_link`` run took 5.1 s of wall time against 2.3 s without the cases.
- *mix* (release 1.3's RTL, the repaired bench): ``FAIL bench 0 of 12 items passed``. Every run fails at the
  first east marker, which carries no count ("east marker e0000000 carries count 0 after 1 design cycles
  counted"), and in ``reset_link`` each of the three cases ends with "the tiles stand".
- *old format* (release 1.3's RTL and bench, with the three cases added in 1.3's marker format, outside the
  repository): cases 0 and 1 fail with "tile 1 never reached cycle 6 step 2 (seen cycle 4 step 2)" and the
  neighbor at cycle 5, as reported; case 2 goes on, since 1.3 sends a marker of parity 1 again and counts the
  first marker of parity 1 after the reset when the last one counted had parity 0.

Further cases
-------------

Four more variants of ``reset_link_marker`` (commit 261b377) run the losses that the first three leave out,
each with the same end checks (tile 1 reaches step 2 of ``d + 2``, the markers of ``d + 1`` and ``d + 2``
follow, then the stop and the final checks):

- 3, ``d`` = 4: the neighbor's marker of 4 reaches the east input on the fourth ``clk_link`` edge after
  ``rst_link_n`` falls, inside the reset, and the port drops it. ``CLUSTER_ERRORS`` must read 1, and tile 1 must
  stand until the neighbor starts 5.
- 4, ``d`` = 5: the marker lands in the port's receive buffer on the third edge, at which the reset acts. The
  buffer's word is written with the old reset value (``east_gearbox.sv`` lines 81-90), its read pointer is
  cleared on the net side (lines 137-139), and the received count takes a marker only outside the reset (lines
  152-158), so the reset clears the word before the barrier counts it. A run that watched the port's signals saw
  the write pointer move while ``link_rst_n`` was still 1 and the received count stay at 0.
- 5, ``d`` = 5: the neighbor withholds its credits from the start, so markers 1 to 4 use the four credits, the
  cluster's marker of 5 waits, and the tiles start 6 before the reset, with two markers owed. The first east
  marker after the reset carries 6.
- 6: variant 0 with ``BARRIER_MASK`` 0x3FF, the west neighbor paced by the cluster's markers and a design cycle
  ahead at the reset.

.. list-table::
   :header-rows: 1

   * - Variant
     - Repaired RTL (``reset_link``)
     - 1.3's RTL, markers in 1.3's format
   * - 3
     - PASS, "tile 1 stood at cycle 4 until the neighbor started cycle 5", went on past 6
     - FAIL, "tile 1 never reached cycle 6 step 2 (seen cycle 4 step 2)"
   * - 4
     - PASS, "tile 1 stood at cycle 5 until the neighbor started cycle 6", went on past 7
     - PASS with 1.3's bench counting, which takes the marker sent again after the reset as a new one; FAIL,
       "never reached cycle 7 step 2 (seen cycle 5 step 2)", when the neighbor counts as a 1.3 barrier does
   * - 5
     - PASS, went on past 7, "at most 0 west and 2 east markers owed"
     - FAIL, "never reached cycle 7 step 2 (seen cycle 6 step 2)"
   * - 6
     - PASS, went on past 6, "west neighbor at cycle 7"
     - FAIL, "never reached cycle 6 step 2 (seen cycle 4 step 2)"

The sign-off command's bench check of ``cluster_rev13`` with these cases (``--only bench`` in a clone) passed 16
of 16 items. The ``reset_link`` run passed under the simulator on the low-power, six-processor and deep-memory
sources too, with every variant going on. The runs on 1.3's RTL used scratch benches outside the repository that
send markers in 1.3's format. Each new check was seen to fail on a bad input: the wire case with the marker sent
one edge early (the port took it, and tile 1 went on before the neighbor started 5), and a copy of the RTL that
takes a marker inside the reset.

Not run or weak
---------------

- Variants 3 to 6 came after the release runs of 1.3 (signoff-11), its 1 GHz grade (signoff-12) and the
  low-power build (signoff-13), and after the six-processor recording runs, so no gate-level simulation of those
  layouts has run them.
- Variants 3 and 4 are timed by the link reset synchronizer's depth, which the bench assumes. A deeper or
  shallower synchronizer would move both losses to other edges without a failure.
- Variant 5 accepts a step of 0 to 2 in the first marker after the reset, as the marker check does, rather than
  the present count alone.
- The "markers owed" figure in the log is the largest of the whole run, so the later variants print figures
  carried from earlier ones.
- With these cases the bench's runs take about 43 s together (41 s before), over the 40 s that the sign-off
  command asks; its bench check passes with a note.
- The west link has no reset of its own: a core reset clears both clusters of a west pair and both barriers,
  so the west markers keep their parity alone.
