link-marker: the east cycle markers that a link reset takes, and their test
==========================================================================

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
its three cases sets ``BARRIER_MASK`` to 0x2FF with the east neighbor paced by the cluster's markers and a program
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

Not run or weak
---------------

- The cases lose markers held in the far end's PCS and a marker that reached the far end's PCS. A marker lost on
  the wire during the reset, or while in the cluster's own receive buffer, reaches the same state (a count that
  the barrier never saw, followed by the next), and is not run separately.
- No case runs with both neighbors in the barrier across an east link reset, or with a link reset while the
  cluster owes two markers; the bench's marker check accepts a count of two as the first marker after a reset,
  which covers the second, but no test makes it happen.
- The west link has no reset of its own: a core reset clears both clusters of a west pair and both barriers,
  so the west markers keep their parity alone.
