.. ----------------------------------------------------------------------------
.. design_review.rst : findings of the plan's review and their cover
.. ----------------------------------------------------------------------------

=========================
Loja-VAI Design Review
=========================

1 Findings
==========

The plan was reviewed against the statement of work before any design work,
and again for the write fence when the interface was fixed. Each finding up to
DR-9 was accepted and fixed in the plan or the interface. DR-10 to DR-13 are
later cases worked through the plan. The design as built already met each of
them, so the fix is the rule that the interface and the specification now
state, and the directed test that shows it. DR-14 to DR-17 come from a
review of the plan's revised outline after release 1.0. The following table gives
the failing case, its severity, the fix and what covers it. Test names are
runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The last write of a vertex is accepted with the primitive that uses
       it. The write is then held for that primitive, whose setup waits on a
       fence that counts the write, so neither moves.
     - critical
     - Each write is stamped at acceptance and is held only for primitives
       accepted before it. A write and a primitive on one edge order the write
       first.
     - ``hazards`` (write and primitive on one edge, write still queued when
       the primitive is decoded), ``workload``
   * - DR-2
     - A single write-count fence makes setup k+1 wait for the first write of
       vertex k+4, which queues behind setup k. A vertex takes 36 cycles, and
       up to 64 when the primitive port stalls.
     - high
     - A fence per vertex slot and partition. A setup waits only for the
       writes to its own three slots.
     - ``workload`` figure ``vertex_cycles``, ``hazards`` (primitive port
       stalled while writes run ahead)
   * - DR-3
     - An empty primitive frees its coefficient slot before its setup is
       done, and the late ``setup_done`` is taken as the next primitive's.
     - high
     - A coefficient slot is freed only after all four ``setup_done`` and its
       last pixel or empty packet. The empty packet passes the dispatcher like
       a pixel.
     - ``empty`` (runs of empty primitives with all four coefficient slots in
       use)
   * - DR-4
     - The partitions leave reset after the top, so credits returned right
       after reset are lost and dispatch stops. A reset of the block alone
       can overrun the register file.
     - high
     - Reset pipelines of equal depth, so the whole block leaves reset on one
       edge. The credit counter is cleared from the port register of
       ``rst_n`` and counts from the first cycle after it rises.
     - ``reset`` (reset in mid-traffic, access on every port and a credit in
       the first cycle after reset, one-cycle pulse)
   * - DR-5
     - Flat attributes computed as a0 + i x 0 + j x 0 turn -0 into +0, flush
       denormals and replace NaN payloads, so integer data is corrupted.
     - medium
     - The lane returns the stored provoking value unchanged for flat
       attributes. The number rules apply only to interpolated attributes.
     - ``qualifiers`` (flat -0, denormals, NaN payloads, integer patterns)
   * - DR-6
     - The kit's model of the 256x32 bank ORs each write into the old word,
       so a rewritten slot reads wrong data.
     - medium
     - Own models of both macros with a plain overwrite.
     - ``banks`` (strip of more than 32 vertices), ``fence_wrap``
   * - DR-7
     - A 10 um spine carries about 450 east-west nets on 364 tracks of M4
       and M6.
     - high
     - East partitions mirrored, all pins at the inner ends, write data
       carried by the partitions, port bands in the middle of their edges,
       and the spine height set from the busiest cut at no more than half of
       the M4 and M6 tracks.
     - Cut count in the specification, global-route overflow of the first
       top placement
   * - DR-8
     - A lane count other than 2 adds idle logic or halves the rate.
     - medium
     - ``LANES`` is 2. Another value needs a reviewed change of the result
       port and the coefficient words.
     - Cell count of each level at the first synthesis
   * - DR-9
     - The write fence of a long-lived slot wraps. A fan's hub is written
       once, so its fence stays at 8 while 1,048 further writes to the other
       slots pass. An 11-bit modular comparison then sees the hub's fence as
       the latest, setup waits for writes that have long finished, and the
       write held for that primitive deadlocks the block.
     - critical
     - A fence is taken only from writes whose credits have not returned,
       which the top keeps in a queue of at most eight for each partition. A
       setup command with no such write to its slots does not wait, and a
       fence is never more than eight writes from the partition's count.
     - ``fence_wrap`` (fan of more than 140 vertices about a hub in slot 0)
   * - DR-10
     - All four coefficient slots are in use. The plan frees a slot when its
       last pixel is dispatched, but that pixel reads its 16 coefficient words
       at edges 2 to 17 after the dispatch. The next primitive, behind a
       configuration with 4 live attributes, takes the slot at edge 2 and its
       setup rewrites the slot's qualifiers and live count. A pixel that looks
       them up on every read stops after a few words, and its reserved
       credits never return, or it takes the wrong weights.
     - high
     - None in the design. The pixel keeps the qualifiers and live count of
       its ``weight_valid`` cycle, and setup writes every word at least 12
       cycles after the pixel reads it. The interface (section 7.5) and the
       specification (section 3.6) now state the rule and its timing.
     - ``empty`` (slot reused under its last pixel after configurations that
       change every qualifier and the live count, one group closed by an empty
       packet behind two pixels)
   * - DR-11
     - A one-cycle ``rst_n`` pulse resets the units three edges later. If the
       readies and ``res_valid`` waited for the units, a configuration packet
       accepted in between would be erased, and beats still leaving would
       fill register file entries that are announced again after reset.
     - high
     - None in the design. Stage 0 masks the readies and ``res_valid`` and
       clears the credit counter, and stages 1 and 2 load the output
       registers low until the units are reset. The specification (section
       4.2) gives the output state in every cycle of the reset.
     - ``reset`` (outputs checked low from edge n + 1 to m + 3, traffic
       presented from the first cycle after ``rst_n`` rises, one-cycle pulse
       while beats leave and a second one before the block has left reset,
       ``res_credit`` high in every reset cycle, and a credit hold that shows
       a credit gained or lost)
   * - DR-12
     - A write to a slot of primitive P, accepted one edge before P, waits in
       the skid register for a write credit. A fence counted when P is routed
       misses it and P reads the old vertex. A fence that counts a write
       accepted after P waits for a write that is held for P, and neither
       moves.
     - high
     - None in the design. A primitive is taken only when no write accepted
       on its own edge or earlier is left in the ingress, and its fence is
       taken in the next cycle from the queue of sent writes, leaving out the
       write sent in that cycle. The interface (section 9.2) states the rule.
     - ``hazards`` (write held for a credit behind eight writes that a long
       setup keeps in one partition, with its primitive on the same edge and
       on the next edge, and a write to the primitive's slot on the edge after
       it)
   * - DR-13
     - Two fields select the provoking vertex: ``first`` in the primitive and
       the convention in the configuration. A rasterizer that puts the
       provoking vertex itself in ``first`` under the last-vertex convention
       has the convention applied twice, and flat attributes return another
       vertex's value.
     - medium
     - The interface (section 3.2) gives the vertex for every ``first`` (0 to
       3) under each convention, and requires the rasterizer to send the
       first-submitted vertex in ``first``.
     - ``qualifiers`` (both conventions and every ``first`` value, on three
       slots whose flat words all differ)

   * - DR-14
     - The thinner spine of the strip outline assumes a busiest cut that
       falls with the spine's height. Release 1.0's busiest cut lay in the
       partitions' pin bands at their inner ends and hardly fell with the
       height, and builds above 79% of the M4 and M6 tracks left markers.
     - critical
     - The cut bound is at most 55% of the spine's M4 and M6 tracks at the
       busiest cut of the routed top, and the cut is to be lowered by
       arrangement and shown by a trial of the top before the outline is
       fixed.
     - The outline trial (``runs/outline_trial.rst``): three arrangements at
       the strip outline placed their busiest cut at 859, 1,019 and 1,065
       nets against the bound of 801, so the outline stays release 1.0's and
       stands open; ``scripts/spine_cuts.tcl`` on each release's final
       database
   * - DR-15
     - Budget views that take both checks at one upper input transition T
       add pin-to-register delay at FF that a fast pin does not have, and so
       are optimistic for hold.
     - high
     - The views take each data input's setup check at T = 250 ps and its
       hold check at an ideal transition, and carry T as each data input's
       maximum transition; the top holds every partition input to at most T
       at SS, and the 40 ps setup allowance goes (specification, section 7).
     - The release step ``input_transitions`` (a bar at T in every
       instance; in the release 1.1 run every partition input at most
       190.9 ps at SS), the sign-off electrical check at the partition pins,
       the per-instance slack table, and ``tests/view_transition`` for the
       view merge
   * - DR-16
     - Closing a new outline against release 1.0's rebudgeted constraint set
       and rebudgeting that set again would give a third version of it.
     - medium
     - A new outline's set is rebudgeted once from its own flat run, starting
       from the first set, and the hand-off keeps those two versions and the
       table.
     - Not exercised, since the outline was not rebuilt. The released set,
       rebudgeted once from the first set on this outline, stands; the
       hand-off (``make handoff``) keeps both versions and the table.
   * - DR-17
     - The plan's height bound and usable ratio range were misstated: at 4 to
       1 a partition of 169 or 168 rows gives a die over the goal then
       planned.
     - medium
     - The partition height is at least 45.90 um (170 rows) and the die-area
       goal lies at the 3.8 to 1 end (at most 69,000 um2). This project's
       derivation (specification, section 5.5) takes 45.90 um and gives a
       spine of 28.29 to 40.43 um.
     - The top's die-area goal (open) and the floorplan check's top-outline
       item (open on the released outline; three self-test cases)

2 Open Points
=============

The review did not check the hold-buffer room in the pin channels of the
coefficient buffers, the block's power beyond a scaled estimate, scan chain
lengths from real flip-flop counts, or the number of register file entries
needed for full rate. The specification derives the register file entries
and the chain lengths, and the placement and power runs give the other
figures.
