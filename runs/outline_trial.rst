Outline Trial
=============

This record gives the trials of the top at the strip outline of the
specification's section 5.4, run before any partition was rebuilt at the new
shape. Each trial was judged at placement, where the busiest spine cut is
smallest: the clock tree, the hold buffers and the scan stitching only add
nets to it (about 110 in release 1.0's builds). The bound is 55% of the
spine's M4 and M6 tracks at the busiest cut of the routed top.

1 Set-up
--------

The trials ran on commit 17c46c9 (the flow settings of the strip outline),
in a copy of release 1.0's build folder.

* Partition: ``make LEVEL=vai_partition pdn`` at 168 core rows and the widest
  die within 11,613 um2, 252.288 um by 45.900 um (11,580.0 um2, 53.19% after
  the floorplan stage). The pins were spread along the spine edge in the
  order of the data flow, each group over the units that it serves:

  ========================================================== ===== ==================
  Group                                                      Pins  x in the partition
  ========================================================== ===== ==================
  ``wr_credit wr_valid wr_slot wr_attr wr_data``             138   2.000 to 43.200
  ``setup_done setup_done_slot setup_valid setup_data``      54    43.200 to 107.568
  ``weight_valid weight_data``                               131   107.568 to 137.528
  ``result_valid result_data``                               65    137.528 to 246.288
  ``scan_in scan_out scan_en rst_n clk``, clock last         11    246.288 to 250.288
  ========================================================== ===== ==================

* Abstract: ``scripts/trial_abstract.tcl`` on that power-grid database, with
  every occupied layer obstructed, copied over the partition abstract in the
  views and budget views folders. Release 1.0's timing views stood in for the
  new partition's.
* Top: ``make LEVEL=vai_top place``. The outline is 513.432 um by 133.920 um
  (3.834 to 1, 68,758.8 um2), with a spine of 39.96 um (148 rows), the
  tallest within the die-area goal at or above 3.8 to 1. The channel is
  8.856 um. The bound is 801 nets (55% of 833 M4 and 625 M6 tracks).
* Cut: ``scripts/spine_cuts.tcl`` on ``place.odb``.

2 Trials
--------

The trials are listed in the following table. Overflow and WNS are the
placement stage's own global route and its estimate. No trial came within
the bound at placement, so none was taken to a routed database before the
outline was decided, and no trial has a detailed-route marker count.

===== ============================================ ============ =========== ======== ============== ============
Trial Arrangement                                  Busiest cut  Of bound    Overflow WNS placement  WNS global
                                                   (x, nets)    (of tracks)          (ps)           route (ps)
===== ============================================ ============ =========== ======== ============== ============
A     Pins in data-flow order, top placed freely   188.5, 859   107% (58.9%) 0       +94.1          +52.2
B     As A, barycentric unit held to x 0 to 180    185.5, 1,019 127% (69.9%) 0       +60.2          +15.8
C     As A, barycentric unit held to x 275 to 420  276.9, 1,065 133% (73.0%) 0       +4.9           -81.2
===== ============================================ ============ =========== ======== ============== ============

Release 1.0's final database carries 1,056 nets at its busiest cut, 47.0% of
its 61.56 um spine's 2,245 M4 and M6 tracks.

After the outline was decided, trial A was taken on through the scan
stitching and the clock tree stage (``make LEVEL=vai_top route``) for its
timing. The tree built with setup WNS -268.1 ps at SS, and repair left
-139.8 ps at SS and -105.9 ps at FF, where release 1.0's top signed off
at +57.5 ps setup at SS. The top's slew repair on global routes after the
tree then stopped with RSZ-3006: it would put a buffer before the enable of
a clock gate in ``u_dispatch``, which the stage keeps as built. The trial was
not routed.

Trial A is the plan's arrangement. At its busiest cut (x = 188.5 um, inside
the west pair's span) the nets join, by the units that they join:

=================================================== ====
Units joined                                        Nets
=================================================== ====
``u_barycentric`` alone                             315
Top cells (repair and port buffers) and west pair   154
Top cells and ``u_dispatch``                        68
Top cells and ``u_barycentric``                     51
``u_dispatch`` alone                                50
``u_collect`` alone                                 37
=================================================== ====

The layout picture of trial A's placement is ``outline_trial_place.png``.
The barycentric unit (green, 2,395 um2 of 4,265 um2 of the top's cells) fills
the spine's height from x = 75 to 320 um, across the west pair's inner end.
The command unit (orange) stands at x = 340 to 410 um, beside the vertex
router, which the picture draws in the barycentric unit's green.

Trials B and C tested the reading that the barycentric unit's own nets (315)
were what put the cut over the bound: each held the unit to one span by an
inclusive region during global placement, away from one inner end. Both
moved the busiest cut to the region's edge and raised it, because the unit's
interface (its weights to ``u_dispatch`` and their repair buffers, 130 bits
each way, and its pixel inputs from ``u_ingress``) then crossed the same cut
as the partition buses (trial B: 145 top-and-west-pair nets, 138
top-and-barycentric, 137 barycentric-and-dispatch; trial C: 149
barycentric, 149 top-and-barycentric, 98 top-and-collect, 97 east pair).

Other runs did not reach a result. With the regions kept after global
placement, the legalizer failed on the cells outside the unit that stood in
a region, since it keeps them out of it (x 0 to 150 um: 530 cells, after
global placement had diverged and gone back to a snapshot; x 0 to 180 um:
507 cells). The regions were therefore held during global placement only
and removed before the first legalization, as in trials B and C. Global
placement diverged (GPL-0307) with the unit held to x 333.4 to 513.4 um,
twice, and to x 290 to 470 um.

3 Reading
---------

The partition buses meet at the inner ends whatever the pin order: the
shared write bus (137 bits, one net for all four partitions), the west or
east copy of the weight bus (131), each pair's setup commands (two times 54)
and results (two times 65) all run between the partitions and units that
stand at the middle of the strip, the ingress under the rasterizer ports,
the command decode, the dispatch and the result collection under the result
port. That is about 520 nets at every cut near the inner ends before any
unit's own wiring. In trial A the cuts at x = 240 to 310 um, where the
barycentric unit thins out, carry 629 to 749 nets at placement. With about
110 more after the tree, the hold repair and the scan stitching, they would
stand at or over the bound of 801 even with the barycentric unit elsewhere,
and the trials show that the unit cannot be placed elsewhere without its
interface taking its place. The cut cannot be brought within the bound by
arrangement at a spine of at most 40.43 um with this netlist, whose top is
26,903 cells at synthesis against a plan of 15,000 (specification,
section 5.3).

4 Decision
----------

The outline stays release 1.0's, 461.592 um by 166.320 um (2.78 to 1,
76,772.0 um2). The top's die-area goal (at most 69,000 um2) and the outline
check's top-outline item are on the pending list with this cause. The trial
settings remain in commit 17c46c9.
