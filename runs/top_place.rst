.. ----------------------------------------------------------------------------
.. top_place.rst : top placement and its global-route congestion
.. ----------------------------------------------------------------------------

=================================
Top Placement and Congestion
=================================

These runs placed ``vai_top`` with the abstract and timing views of the
routed partition on 2026-12-23, through ``make LEVEL=vai_top place``. The
first five were run on the netlist before the collect change, the last two
on the current netlist.

1 Spine and channels
====================

The first run used the 16.74 um spine of the trial floorplan. Its global
route did not converge in 40 minutes of extra iterations and was stopped.
The placed busiest cut carried 2,523 nets against 305 half-tracks, and the
placer had packed ingress and collect logic into the channels. The spine was
raised to 27.0 um, the channels were left without rows, and the placement
density was lowered to 0.45. The overflow then lay only in the north and
south port bands.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - WNS placed / global route (ps)
   * - 1
     - Spine 16.74 um, ports 2 tracks apart
     - stopped after 40 min
     - +0.1 / -
   * - 2
     - Spine 27.0 um, soft blockages over the channels
     - 6,485
     - - / -7
   * - 3
     - No rows in the channels
     - 5,790
     - - / -79
   * - 4
     - Ports 3 tracks apart
     - 3,848
     - -
   * - 5
     - Ports 4 tracks apart
     - 2,387 (M6 2,270)
     - +36.8 / -5.0
   * - 6
     - M7 tracks at 0.080 um, strap clearance corrected
     - 0
     - +4.0 / -30.2

2 M7 over the partitions
========================

In run 5 about half of the ``res_data`` nets left M7 near their pin and
jogged on M6 over a partition, where the abstract blocks M6. The global
router treats a layer as a transition layer when the via above it lands more
than 0.8 of a track pitch on it, and halves that layer's capacity above a
block obstruction on the layer below. VIA78 lands 0.054 um on M7, whose pitch
is 0.064 um, so M7 lost half its tracks over all four partitions. Measured
on the run-5 database, 393 of 529 gcell columns over the partitions had 5 of
9 M7 tracks blocked and 71 had all 9 blocked, against none in the spine.

The floorplan now makes the M7 tracks at a 0.080 um pitch, at which VIA78
lands 0.68 of a pitch, so the capacity is no longer halved. M7 keeps four
tracks in five. M8 stays in the router's layer range with no capacity,
because the router blocks the layer above a block's top obstruction when it
is the top routing layer (M7 resources 256,169 without it, 1,151,364 with
it). The pin windows between the M7 straps also started half a strap width
late, so run 5 had four ports on a strap; all 677 ports now lie at least
0.3 um from a strap.

3 Figures of run 6
==================

The summary report gave::

   placement worst setup slack           4.0 ps
   global route overflow                   0
   global route worst setup slack      -30.2 ps
   global route total negative slack   -201.9 ps

All negative paths on the global-route estimate lie inside the barycentric
multiplier, from the ``s1_sum`` and ``s1_carry`` registers to the ``s2_sig``
and ``s2_round_up`` registers, about 30 logic levels. The die is 461.592 um
by 129.600 um, with 27,008 standard cells and 1,074 taps, channels of
8.856 um and SLVT at 0.00%. The spine cut report gave::

   tracks         M4 563, M6 422, half of both 492
   busiest cut    x 248.849 um, 841 nets, 171% of the half-track capacity

so the spine rule of the specification is not met at 27.0 um, although the
spine routes without overflow. Of the 841 nets, 522 join units, partitions
or ports. The rule would need 46 um for all of them.

.. figure:: vai_top_place.png

   The top after placement. The four partitions are grey, the spine holds
   the barycentric unit (green) and the command, dispatch and collect logic
   near the centre. Ports are red at the north and south edges.

4 Scan and clock tree
=====================

The same make run went on through stitching and the clock tree on the
placement of run 6. Stitching gave 16 chains of 1,374 and 1,375 flip-flops,
each a top segment of 370 to 372 followed by one partition chain through a
lock-up latch, with 16,005 um of scan wire (131,508 um in name order).

The partition clock pins are taken off the net while the tree is built and
then hang on a BUFx12f each at the root. The register tree is delayed by
whole BUFx12f stages until its mean arrival meets the pin arrival plus the
insertion delay in the partition's view. The balance report gave::

   stages    registers     blocks        gap   (ps at ss)
   4             414.7      417.1        2.4

and the arrivals were, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, min / mean / max
     - Partition clock pins
     - Partition registers, by view
   * - SS
     - 381.0 / 412.5 / 445.2
     - 139.2 to 139.5
     - 417.2
   * - FF
     - 227.1 / 248.6 / 282.8
     - 74.4 to 74.7
     - 261.3

At FF the view's insertion delay (about 187 ps from these figures) is 19 ps
over the partition's measured mean of 168 ps, so the partition registers
arrive about that much earlier than the view says. After repair the stage
summary gave::

   repaired                     ss  setup WNS     16.4 TNS        0.0   hold WNS     16.7 TNS        0.0 ps
   repaired                     ff  setup WNS    229.5 TNS        0.0   hold WNS      1.5 TNS        0.0 ps

The shift simulation on the netlist after the clock tree
(``tests/scan/run.sh vai_top cts``) gave::

   SCAN PASS: vai_top cts, 16 chains shift, and the broken chain 0 is caught

5 Routing
=========

Global routing of the clock-tree database had no overflow on any layer
(M7 at 5.29% use). Detailed routing went from 18,016 violations after the
first pass to 4,043, 2,952, 761, 461 and 307, and then held at 10 for
several iterations (13 reported in all). It was still running, at 6
violations, when this record was written. The top's ECO, fill, GDS, static drop
with the bump model, and its sign-off run have not been made.

6 Not checked
=============

The clock-pin slew at TT and the distance of port registers from the mean
were not read on this placement. On the earlier placement of run 5, 99 clock
pins exceeded 60 ps at TT and 14 port registers lay more than 30 ps from the
mean.
