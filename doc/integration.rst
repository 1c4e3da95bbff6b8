.. ----------------------------------------------------------------------------
.. integration.rst : placing, connecting and timing vai_top in a chip
.. ----------------------------------------------------------------------------

=================================
Loja-VAI Integration Notes
=================================

1 Design and Outline
====================

Loja-VAI takes primitives, vertex attributes and pixels from the rasterizer
and returns 32 interpolated FP32 vec4 attributes for each pixel to the
cluster register file on a 288-bit credit-based port. The hard macro
``vai_top`` holds the command, barycentric, dispatch and collect logic in
a spine and four placed copies of the hardened partition ``vai_partition``.

The outline is 461.592 um by 166.320 um (76,772 um2), an aspect ratio of
2.78 to 1. It is placed between the rasterizer to the north and the
register file to the south. These notes go with the hand-off of release
1.1 (Release 1.1 Run). Release 1.1 keeps release 1.0's outline, partition
layout, pins and grid and rebuilds the top against new partition views.
The clock arrivals of section 5, the power of section 4.3, the partition
views and the flat results of section 8 are release 1.1's; the drop of
section 4.3 came out the same in both releases. The other figures are from
the release 1.0 run (Release 1.0 Run, section 2) unless another run is
named: its final databases hold the same netlists, DEF and parasitics as
the top's eleventh build and the partition's fourth build, from whose final
databases the coordinates, wire lengths and cell counts were read. The top's
routing over the partitions (section 3) was not measured again on release
1.1. Each partition is
226.368 um by 51.300 um and is fixed at the place given in the following
table (lower-left corner of the copy, origin at the die's south-west
corner).

================== ================== =========== ==========================================
Instance           Placed at (um)     Orientation Box (um)
================== ================== =========== ==========================================
``u_partition_sw`` (0.000, 1.080)     R0 (N)      x 0 to 226.368, y 1.080 to 52.380
``u_partition_se`` (235.224, 1.080)   MY (FN)     x 235.224 to 461.592, y 1.080 to 52.380
``u_partition_nw`` (0.000, 113.940)   MX (FS)     x 0 to 226.368, y 113.940 to 165.240
``u_partition_ne`` (235.224, 113.940) R180 (S)    x 235.224 to 461.592, y 113.940 to 165.240
================== ================== =========== ==========================================

The spine runs the full width from y = 52.380 um to 113.940 um (61.56 um)
and holds every standard cell of the top. The channel between the west and
east copies (x = 226.368 um to 235.224 um, 8.856 um) and the 1.080 um bands
between the outer partition edges and the die edge have no rows, and the
ports stand in those bands.

2 Pins
======

All 677 signal pins are on M7 at the north and south edges, each a 0.032 um
by 0.320 um box that touches the edge. Neighbouring pins are 0.240 um apart
(three M7 tracks at 0.080 um), and a band skips 2.72 to 3.28 um wherever it
crosses an M7 supply strap pair. North pins lie at y = 166.000 um to
166.320 um and south pins at y = 0.000 um to 0.320 um. The groups are given
from west to east in the following table, with the x range over the outer
edges of each group's pin boxes.

===== ====================================================================== ================== ========
Edge  Ports                                                                  x (um)             Bit 0
===== ====================================================================== ================== ========
North ``prim_data``, ``prim_ready``, ``prim_valid``                          130.080 to 188.832 east end
North ``pix_data``, ``pix_ready``, ``pix_valid``                             189.680 to 226.912 east end
North ``scan_en``, ``rst_n``, ``clk``                                        227.760 to 228.272
North ``vtx_valid``, ``vtx_ready``, ``vtx_slot``, ``vtx_attr``, ``vtx_data`` 231.360 to 292.512 west end
North ``scan_in``, ``scan_out``                                              295.760 to 308.272 west end
South ``res_valid``, ``res_data``, ``res_credit``                            166.160 to 296.112 west end
===== ====================================================================== ================== ========

The north band runs from x = 130.080 um to 308.272 um with ``clk`` at
228.240 um, next to the middle of the die, and the south band from
x = 166.160 um to 296.112 um. ``res_data`` is placed in the register file's
bit order with bit 0 at x = 166.416 um and bit 287 at 295.856 um
(Interface Specification, section 6.2). The tag (bits 159:128) lies between
x = 222.416 um and 237.376 um, with the components of the west partitions
west of it and those of the east partitions east of it. The ports and their
directions are listed in the Interface Specification, section 2.1.

3 Routing Over the Block
========================

The top routes signals on M2 to M7, and the release run's routing check
reports no net above M7 and no signal wire on M8 or M9. M7
is vertical with its tracks at 0.080 um. Over
the partitions it carries the port nets from the north band across the
north pair into the spine, and the result nets from the spine across the
south pair to the south band. In the final DEF, 32,944 um
of the top's 34,402 um of M7 signal wire lies over the partitions, on 629
nets (259 of ``res_data``, 128 each of ``prim_data`` and ``vtx_data``, 79
of ``pix_data``, 16 of ``scan_in`` and a few control and scan nets).

M7 also carries supply strap pairs, 0.544 um wide with 0.256 um between the
rails. Over the partitions the pairs stand at 5.4 um and land on the
partitions' M6 supply pins (168 straps of each rail over the four copies).
In the spine they stand at 10.8 um (43 of each rail). The west column has
one more pair, which straddles the centre of the partitions' M6 pins.

The partition is routed on M2 to M6. Its abstract obstructs M1 to M6 over
its whole outline and has no M7 shape, and its supply pins are its M6
straps.

Nothing is left free for chip routing over the block. The top's abstract
obstructs M1 to M9 over the whole outline, and M8 and M9 carry the block's
power mesh. Chip signals must therefore route around ``vai_top``, which
connects to the chip only at the signal pins of section 2 and the M9
supply straps of section 4.

4 Power
=======

4.1 Mesh and supply pins
------------------------

The top's grid is given in the following table, from the flow settings of
the top and its final database. Offsets count from
the die's south-west corner to the centre line of the first strap of a
pair, which is VSS.

============== ========== ========== ============ ========== =========== ===============
Layer          Direction  Width (um) Spacing (um) Pitch (um) Offset (um) Straps per rail
============== ========== ========== ============ ========== =========== ===============
M7, partitions vertical   0.544      0.256        5.4        2.4         168
M7, spine      vertical   0.544      0.256        10.8       2.4         43
M8             horizontal 1.6        0.8          6.0        2.0         28 VSS, 27 VDD
M9             vertical   1.6        0.8          12.5       4.0         37
============== ========== ========== ============ ========== =========== ===============

The supply pins are the M9 straps, which run the full height of the die.
The VSS straps are centred at x = 4.0 + 12.5k um and the VDD straps at
x = 6.4 + 12.5k um, for k = 0 to 36. The grid is built with M9 as its pin
layer. The abstract's supply pins also list the M8 straps and short M1, M2
and M7 shapes where the spine rails and the channel's straps meet the
outline.

4.2 Bump model
--------------

The drop analysis assumed one VDD and one VSS bump in each 50 um by 50 um
cell of the outline, 10 by 4 cells. In each cell the VDD bump stands at a
quarter of the cell's width and height from its south-west corner and the
VSS bump at three quarters, on the opposite diagonal. Each bump is a 16 um
pad on M9, and a pad near the die edge is moved inward until it lies wholly
on the die. Every M9 strap of the pad's rail is fed under the pad at points
4 um apart along its centre line, 304 points for each rail. The model is generated from the power-grid database by
``scripts/bump_sources.tcl``. A package whose bumps are sparser or stand
elsewhere needs the drop analysed again.

4.3 Power and static drop
-------------------------

Power at TT on the testbench's workload run is 231.83 mW (release 1.1 top
sign-off run; release 1.0: 231.70 mW). Of this, 217.70 mW is the four
partitions at 54.425 mW each (partition sign-off run) and 14.1 mW is the
top's own logic, 4.3 mW of it in the clock. The figure is an estimate, because the
SRAMs count only with what their models state and with the analysis's
2.0 mW for each 256x32 macro and 1.5 mW for each 64x64 macro.

The static drop limit is 3% of the supply per rail, of which the partition
holds 0.75% and the top 2.25% (Block Specification, section 6). In the
top's analysis each partition's current enters its M6 pins at their
centres, and the worst node of each rail is at a partition's pin. The
partition's analysis is fed only where the top's M7 straps land on its M6
pins: 430 landings for each rail in the west copies and 410 in the mirrored
east copies, taken from the top's final database by
``scripts/partition_feed.tcl``. The two levels' drops are summed per rail by
``scripts/ir_sum.py`` in the following table (release 1.1 run, top and fed
partition sign-off runs).

==== ===================================== ============================ ====== =====
Rail Partition, fed at the top's M7 straps Top, at the partition pins   Sum    Limit
==== ===================================== ============================ ====== =====
VDD  0.576% (west copies, east 0.556%)     2.159% (``u_partition_ne``)  2.734% 3%
VSS  0.729% (west copies, east 0.710%)     2.118% (``u_partition_sw``)  2.847% 3%
==== ===================================== ============================ ====== =====

The top's worst VDD node drops 15.1 mV, at the pin node of
``u_partition_ne`` (274.798, 137.153), and its worst VSS node 14.8 mV, at
that of ``u_partition_sw`` (185.616, 29.253). Fed over all of its own M6
pins, as its sign-off configuration feeds it, the partition drops 0.522% on
VDD and 0.693% on VSS.

5 Clock
=======

``clk`` enters on the north edge at x = 228.240 um. Its period is 1.0 ns in
functional mode and 10 ns (100 MHz) in scan shift mode. Uncertainty is
30 ps for setup and 10 ps for hold, with 5% derating of cells and nets. By
the top's timing views of the release 1.1 run, the pin loads the clock with
15.1 fF at SS, 15.5 fF at TT and 16.0 fF at FF (release 1.0: 14.3, 14.7
and 15.2 fF).

The port budgets count from the mean clock arrival at the top's registers,
to which the SDC refers every input and output delay. Inputs from the
rasterizer may arrive up to 400 ps after that mean and ``res_credit`` up to
500 ps. The outputs carry the same budgets as output delays, so the
rasterizer keeps 400 ps of the cycle for the ready outputs and the register
file 500 ps for the result port. The earliest arrival is 0 ps on both
sides. The edge at the block's clock pin must therefore lead the
neighbours' register clocks by the block's mean insertion delay.

The following table gives the clock arrival after an ideal edge at the
``clk`` pin, as a chip flow sees it, measured on the release run's final
database and SPEF of release 1.1 by ``scripts/port_clock.tcl`` (committed as
``runs/port_clock.txt``), each arrival midway between
its early and late value. The mean is taken over the clock pins of the
top's registers and of the four partitions. Port registers are the 1,003
registers in the timing fanout of an input or behind an output, with
``clk``, ``scan_en`` and the scan ports left out, and the port skew is the
largest distance of a port register from the mean.

====== ========= ===================================== ============== ===============
Corner Mean (ps) Port registers, min / mean / max (ps) Port skew (ps) Partition clock
                                                                      pins (ps)
====== ========= ===================================== ============== ===============
SS     295.8     262.2 / 271.0 / 281.6                 33.6           82.8 to 85.2
TT     224.3     201.0 / 208.6 / 217.6                 23.2           65.3 to 67.7
FF     184.4     166.7 / 173.7 / 181.8                 17.7           55.5 to 57.7
====== ========= ===================================== ============== ===============

The earliest port register at SS is ``u_collect/res_data[287]_reg`` and the latest
``u_ingress/vtx_skid_entry[38]_reg``. The sign-off run times the block with the constraint set's
BUFx2 driving ``clk``, which adds about 59 ps at SS to every arrival and
gives a port skew of 34.1 ps at SS against its limit of 50 ps (release
1.0: 22.9 ps). The
partitions' registers arrive 226.0 ps (SS) and 147.0 ps (FF) after
their clock pins, by the partition's timing views. The largest clock slew at
a register is 33.4 ps at TT, against a limit of 60 ps (top sign-off run;
release 1.0: 27.5 ps).

6 Reset
=======

``rst_n`` is synchronous and active low, and is sampled on every rising
edge. It passes through three register stages before it resets the units
(Block Specification, section 4.2). With edge n the first edge that samples
it low and edge m the first that samples it high again, the ports behave
as the following table shows (Interface Specification, section 10).

============== ====================================================================
Edges          Ports
============== ====================================================================
n + 1 to m + 3 Readies and ``res_valid`` sampled low. No transfer is taken.
n to m - 1     ``res_credit`` pulses not counted
m on           ``res_credit`` pulses counted
m + 3          Reset left, whatever the length of the pulse. Readies can rise.
m + 4          First edge at which a transfer can be taken
============== ====================================================================

A reset discards every transfer accepted at or before edge n and all work
in flight. The configuration returns to all attributes perspective, the
first-vertex convention and 32 live attributes, and the primitive number
to 0. The vertex banks keep their contents but count as never written, and
a slot that is read before it is written again gives undefined values
(Interface Specification, section 8.3). ``res_data`` is zero after reset.
After a reset of this block alone, the register file must announce each
free entry once with a ``res_credit`` pulse from edge m on, and at most
255 credits can be outstanding.

At power-up ``rst_n`` should be held low for at least 32 cycles. The
four-state simulation of the final netlists
(``tests/xprop/run.sh vai_top``) holds it low that long with idle inputs
and finds ``prim_ready``, ``vtx_ready``, ``pix_ready``, ``res_valid`` and
``res_data`` known in every one of the 100 cycles after release. A shorter
power-up reset was not simulated. A pixel's first result beat is registered
at the south edge 11 cycles after its weights leave the barycentric unit
(``tests/latency/run.sh``, on the RTL, limit 15 cycles).

7 Scan
======

Every flip-flop is a scan flip-flop with its enable on ``scan_en``, and
every clock gate takes ``scan_en`` as its test enable (5,924 flip-flops and
46 gates in the top, 4,015 and 30 in each partition, by the floorplan and
scan check of both levels). In shift mode
``scan_en`` is held high and ``clk`` runs at 100 MHz. The scan ports are
timed against 40% of the shift period (4,000 ps) on both sides.

Chain k runs from ``scan_in[k]`` through a segment of top flip-flops and
the lock-up latch ``scan_lockup_k`` (DLLx1) into one partition chain, whose
last flip-flop drives ``scan_out[k]``. Every chain holds 1,374
flip-flops. The chains are given in the following table, from the
stitched chain list of the top.

======== ================== ================ ========================= =============================
Chains   Partition          Partition chains Top segments (flip-flops) Partition chains (flip-flops)
======== ================== ================ ========================= =============================
0 to 3   ``u_partition_sw`` 0 to 3           370, 370, 370, 371        1004, 1004, 1004, 1003
4 to 7   ``u_partition_nw`` 0 to 3           370, 370, 370, 371        1004, 1004, 1004, 1003
8 to 11  ``u_partition_se`` 0 to 3           370, 370, 370, 371        1004, 1004, 1004, 1003
12 to 15 ``u_partition_ne`` 0 to 3           370, 370, 370, 371        1004, 1004, 1004, 1003
======== ================== ================ ========================= =============================

The scan shift simulation of the top's final netlist
(``tests/scan/run.sh vai_top final``) shifts through all 16 chains and
their lock-up latches in 1,630 cycles and catches a chain broken on
purpose.

8 Hand-off Views
================

``make handoff`` (``scripts/handoff.sh``) gathers the views of both levels
and the partition's budget files in folders under ``build/handoff``, with a
``SHA256SUMS`` file in each, and fails if any file is missing or empty. The
files are given in the following table, where LEVEL stands for ``vai_top``
or ``vai_partition``.

=================== ========== ======================================================================
View                Folder     Files
=================== ========== ======================================================================
Layout              LEVEL      ``LEVEL.gds``
Netlist             LEVEL      ``LEVEL.v``
Abstract            LEVEL      ``LEVEL.lef``
Timing views        LEVEL      ``LEVEL_SS.lib``, ``LEVEL_FF.lib``, ``LEVEL_TT.lib``
Parasitics          LEVEL      ``LEVEL_ss.spef``, ``LEVEL_ff.spef``, ``LEVEL_tt.spef``
Constraints         LEVEL      ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
First partition set ``budget`` ``before_vai_partition_func.sdc``, ``before_vai_partition_shift.sdc``,
                               ``before_vai_partition.budget.toml``
Rebudget            ``budget`` ``vai_partition.budget.toml``, ``rebudget.txt``
Flat tables         ``budget`` ``flat_func_ss.txt``, ``flat_func_ff.txt``, ``flat_shift_ss.txt``,
                               ``flat_shift_ff.txt``
Budget views        ``budget`` ``budget_vai_partition_SS.lib``, ``budget_vai_partition_FF.lib``,
                               ``budget_offsets.txt``
Per-instance table  ``budget`` ``per_instance.txt``
Flat paths          ``budget`` ``paths_func_ss.rpt``, ``paths_func_ff.rpt``, ``paths_shift_ss.rpt``,
                               ``paths_shift_ff.rpt``
=================== ========== ======================================================================

The top's GDS holds the partitions' layout, and in both GDS files the SRAM
models stay empty cells, since the kit has no layout for them. The top's
netlist instantiates ``vai_partition``, whose netlist is in its own
folder. The kit has one set of extraction rules, so the three SPEF files
of a level are the same apart from their date line.

The constraint set is handed off before its rebudget (the ``before_``
files, also in ``runs/rebudget/before``) and after it (the set in
``constraints/`` with its port budgets in
``signoff/vai_partition.budget.toml``). The per-instance table, also
committed as ``runs/rebudget/per_instance.txt``, gives every partition port
of the four instances in both modes, setup at SS and hold at FF, with the
budget's slack, the flat slack and their difference. In release 1.1's
final flat run three ports lie below their budget, every one with positive
flat slack: the output ``setup_done_slot`` of ``u_partition_nw`` by 8.6 ps
of setup at SS (flat 617.5 ps) and the input ``weight_valid`` of
``u_partition_se`` and ``u_partition_ne`` by 0.5 and 2.0 ps of hold at FF
(flat 50.9 and 49.4 ps). A chip flow that times the block with the
partition constraint set must therefore allow those three ports those
amounts. In release 1.0's final flat run every port met its budget, the
closest by 2.2 ps.

Release 1.0's partition views take every input check at an ideal
transition and carry no maximum transition at the inputs, while its top
drives 564 of the 1,300 partition input pins above 200 ps at SS and 33
above the kit's 320 ps, the worst 372.2 ps at ``u_partition_sw/wr_data[57]``
(release 1.0's ``runs/partition_input_transitions.txt``); timing with
the partitions then rests on the flat run.

Release 1.1's views state the input transition they hold at. Each data input (every input but
``clk``) has a maximum transition T = 250 ps, below the kit's 320 ps, and
its setup check is taken at T, so that a level above that drives the input
at or below T meets the setup that the partition's paths need. The hold
checks, the clock-to-output arcs and the clock tree paths are taken at an
ideal input transition, the fastest edge a driver can give, since a slower
assumed edge would add pin-to-register delay that a fast pin does not have.
On release 1.0's partition the setup checks at T lie 30.0 to 62.8 ps above
the ideal ones at SS. A chip flow that times the partition by such views
must hold every partition data input at or below T; the sign-off
electrical check judges the partition pins against it at every corner, and
the release step ``input_transitions`` fails on any pin above T at SS. The
budget views carry the same T, with each input check raised by the port's
budget slack alone. Release 1.1's top drives every partition input
at 190.9 ps or less at SS (``runs/partition_input_transitions.txt``).

The top's Liberty views are a timing abstract for chip integration, written
from the functional constraints with ``scan_en`` at 0. For each corner they
contain the pin capacitances, a scalar setup and hold check of each input
against the rising edge of ``clk``, a clock-to-output delay and transition
table of each output against its load (1.44 fF to 92.16 fF), the earliest
and latest clock tree path, and the area. The clock insertion delay is part
of every arc. The views carry no power data, and each output has one arc
for both its earliest and its latest arrival. The latest clock tree path
(rising edge) in release 1.1's views is 396.1 ps at SS and 293.3 ps at TT,
but 58.7 ps in the FF view, near the partition clock pins and below the
mean register arrival of section 5 (184.4 ps at FF). That figure is not
the block's insertion delay, and the cause in the view writer was not
found. Release 1.0's views had 376.6 ps at SS and, in the same way, 63.5
ps at FF and 73.6 ps at TT.

Release 1.1's views, of both levels, leave the constraint sets' 5% OCV
derates out of every input check: the view writer ignores timing derates,
while a level above derates its own paths and the views' arcs but not a
check. At the partition's inputs that is 7.7 to 12.4 ps of hold at FF and
11.3 to 24.7 ps of setup at SS (``runs/top_route.rst``, section 16.1), and
at the top's inputs 11.1 to 13.2 and 17.1 to 30.9 ps, as measured on the
fourteenth build's top (same record, section 16.4); at
``weight_valid`` release 1.1's views read 5.1 to 6.4 ps more hold than the
flat run. A chip flow that times release 1.1's views must add that margin
at the inputs. The flow after release 1.1 folds the derates into each
input's checks (``scripts/view_derate.py``), so that its views read 1.8 to
6.1 ps less hold than flat timing at the pins compared there, and builds
its budget views on checks at the ideal transition with the derates and
the limit T (section 16.3 of that record).

Both levels' views are written without the constraint set's BUFx2 driving
cell, which the model would otherwise count into every input check and
into the clock pin's arrival. A chip flow adds its own drivers.

Both SDC files of each level source ``/opt/signoff/sdc.tcl`` from the
sign-off installation for ``at_mean_arrival``, which takes the register
nearest the mean clock arrival as the reference of every port delay. A
chip flow without that installation must set the reference itself.

9 Not Checked
=============

The following were not checked.

- No DRC or LVS of the block with the package, its bumps or the chip grid,
  and no check that a package meets the bump model of section 4.2.
- The kit has no LVS deck. The sign-off traced the GDS's metal and vias to
  the cells' pins without extracting devices, and at the top it traced the
  partitions to their pins only.
- The DRC deck ran on 160 of the die's 799 windows, and 146,702 markers in
  18 rules that stock blocks also break were not judged. The kit has no
  antenna rules.
- The drop is static, with ideal supplies at the bump feed points, and
  the two levels are analysed apart and summed. No dynamic drop and no
  package or bump resistance were analysed.
- The maximum transition at release 1.0's partition inputs (section 8);
  release 1.1 judges it.
- No electromigration or current density limit was judged on the grid or
  on signal wires.
- No signal integrity analysis was run. Crosstalk delay and noise are not
  covered.
- Timing covers SS, TT and FF only, with 5% derating. One set of extraction
  rules serves every corner, so SS and FF use the same parasitics. The SRAM
  timing models are typical only and serve every corner.
- Power is taken at TT on one workload, with activity from a simulation
  without cell delays, which leaves out glitch power.
- Only scan shift was simulated. No capture patterns or fault coverage
  exist.
- The top's equivalence and RTL checks hold the 16 partition scan inputs
  at 0, and the stitched scan wiring is covered by the shift simulation
  alone. The RTL check leaves 25 of 5,990 registers to its random runs.
- The top's timing views have not been compared with flat timing of the
  block inside a chip.
