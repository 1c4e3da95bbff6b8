.. ----------------------------------------------------------------------------
.. specification.rst : Loja-VAI block specification and floorplan
.. ----------------------------------------------------------------------------

===============================
Loja-VAI Block Specification
===============================

1 Design
========

Loja-VAI is the vertex attribute interpolator of one shader cluster. It takes
primitives, vertex attributes and pixels from the rasterizer and returns 32
interpolated FP32 vec4 attributes for each pixel to the cluster register file.
It runs on one 1.0 GHz core clock and is built in ASAP7 as two hardened
levels: the top ``vai_top`` and the partition ``vai_partition``, which is
placed four times. The ports, packets, arithmetic and ordering rules are given
in the Loja-VAI Interface Specification. This document gives the structure,
the pipeline, the floorplan, clocking and power, and derives the main sizes.

The top decodes primitives and configuration, routes vertex writes, computes
perspective-correct weights for each pixel and collects results. Each
partition owns eight of the 32 attributes. It holds the vertex data in four
banks, forms plane coefficients for each primitive, and evaluates them for
each pixel in two FP32 lanes.

2 Units
=======

2.1 Top
-------

The top contains the units in the following table.

====================== ==================================================================
Unit                   Function
====================== ==================================================================
``vai_ingress``        Two-entry skid registers on the three rasterizer ports, write stamps
``vai_command``        Packet decode, configuration registers, primitive numbering,
                       coefficient slot allocation, write-fence table, hazard hold,
                       setup commands
``vai_vertex_router``  Writes to the owning partition against eight credits each
``vai_barycentric``    One FP32 multiplier, adder and reciprocal, one pixel every 8 cycles
``vai_dispatch``       Pixel-to-primitive pairing, setup_done and credit gating, weight
                       bus registers for the west and east pairs, slot release
``vai_collect``        Tag queue, beat assembly, output register, credit counter
``vai_reset_stage``    One stage of the reset pipeline
====================== ==================================================================

2.2 Partition
-------------

The partition contains the units in the following table.

======================== ================================================================
Unit                     Function
======================== ================================================================
``vai_write_buffer``     Eight vec4 writes, drained one word a cycle, credits, write count
``vai_bank_arbiter``     Grants each bank to a setup read or the write head every cycle
``vai_setup``            Command queue, fence wait, vertex reads, two FP32 subtractors
``vai_coef_store``       Three coefficient buffers, per-slot qualifiers and live count
``vai_pixel_sequencer``  One coefficient word a cycle, weight selection per attribute
``vai_lane``             a0 + i x d1 + j x d2 with one rounding, a0 unchanged for flat
======================== ================================================================

The shared FP32 units ``vai_fp_add``, ``vai_fp_mul`` and ``vai_fp_recip``
serve both levels. Every macro is instantiated in a wrapper (``vai_bank_ram``,
``vai_coef_ram``) and every clock gate written in the RTL in
``vai_clock_gate``.

2.3 Memories
------------

Each partition holds seven macros, 28 in the block. The organization is given
in the following table.

================== ===================== ===== =================================================
Memory             Macro                 Count Organization
================== ===================== ===== =================================================
Vertex bank        ``fakeram7_256x32``   4     Bank slot[1:0], address {slot[4:2], attribute, component}
Coefficient buffer ``fakeregfile_64x64`` 3     Address {coefficient slot, attribute, component pair}
================== ===================== ===== =================================================

Both macros have typical-only Liberty, so every timing and power figure that
rests on them is an estimate. The kit's model of the bank ORs each write into
the old word and it ships no model with the ports of the register file, so the
project's own behavioural models (plain overwrite, registered read) are used in
simulation.

3 Pipeline
==========

3.1 Latency
-----------

The latency from a pixel's weights leaving ``vai_barycentric`` to its first
result beat in the output register is given in the following table. Each step
is one register stage or more.

=================================================== ====== ==========
Step                                                Cycles Cumulative
=================================================== ====== ==========
Dispatch weight register, weight bus                1      1
Partition weight input register                     1      2
Coefficient read and read data register             2      4
Products, Booth radix-4 and compressor tree         2      6
Alignment, three-operand sum, normalization, round  3      9
Partition result register                           1      10
Top output register at the result port              1      11
=================================================== ====== ==========

The budget is 15 cycles, which leaves 4 cycles of margin for the spine and the
M7 crossing of the south pair.

3.2 Throughput
--------------

With all 32 attributes live a partition holds eight local attributes, which is
32 components. Two lanes take 16 cycles a pixel, and each cycle gives one beat
of eight components at the result port. The barycentric unit gives a pixel
every 8 cycles, so it limits the rate only at 16 or fewer live attributes.

For a strip with consecutive slots, primitive k reads slots k, k+1 and k+2,
which lie in three different banks, for 32 cycles (eight attributes, four
components). Vertex k+3 arrives as 32 writes on the vertex port, one a cycle,
and its eight writes for each partition drain into the fourth bank, four words
each, in the same 32 cycles. Every bank is then busy in every cycle, and the
block takes a vertex every 32 cycles and two pixels of 16 cycles per
primitive. This rate holds only if setups, writes and pixels follow each other
without bubbles, which the ``workload`` run measures.

3.3 Result credits for full rate
--------------------------------

A pixel is dispatched only with credits reserved for all its beats, 16 at 32
live attributes. Its first beat leaves 10 cycles after the dispatch and its
last 25 cycles after. A credit returned for a beat is registered at the port
and added to the counter in the next cycle, and dispatch compares the counter
one cycle later. With the register file's ``res_credit`` pulse for a beat
sampled T edges after the edge that samples the beat, the credit for beat b is
usable 10 + b + T + 3 cycles after its pixel's dispatch. The next pixel is due
16 cycles after that dispatch and needs 16 free credits, so the register file
must grant

   E >= 16 + 10 + T + 3 = 29 + T entries

for a beat every cycle. The testbench's workload run uses 48 entries.

3.4 Write buffer depth
----------------------

A setup read wins a bank over the write head, because a started setup is
bounded and the pixel stream waits for it. A write to a bank that a setup is
reading therefore waits up to 32 cycles. At the rated load a partition
receives one write every 4 cycles, so 8 writes arrive in that time. Eight
entries hold a whole vertex's writes for one partition, and the vertex port
keeps taking one write a cycle while the bank is busy. With consecutive slots
the written bank is never read, and the buffer holds one or two entries.

3.5 Write fences
----------------

The top counts the writes sent to each partition modulo 2048 and keeps, for
each partition, a queue of the writes whose credits have not returned. A
partition has at most eight writes outstanding, so a fence lies within eight
writes of the partition's own count, and the modular comparison in the
partition never wraps. A write whose credit has returned is in the bank and
leaves the queue, so a slot that is written once and used for a long time,
such as the hub of a fan, holds no count at all. The queue gives the same
fences as a table of the last count of every slot with a flag cleared by the
returned credits, at a fraction of its size.

The fence is taken in the cycle after ``vai_command`` takes the primitive
from its input register, and a primitive is taken only when no write accepted
on an earlier edge or on its own edge is left in the ingress. A write that
waits there for a write credit therefore holds the primitive back and lands
in its fence. The write sent in the fence cycle itself was accepted after the
primitive and is left out.

3.6 Coefficient slot reuse
--------------------------

``vai_dispatch`` frees a coefficient slot when the closing pixel or empty
packet of its group is dispatched, and the next primitive can take the slot
two cycles later, while that pixel still reads it. The following table gives
the fastest case, with the new primitive waiting in ``vai_command``, no fence
and an idle setup unit. Edge 0 is the dispatch, and each event is given at
the edge that samples it.

=================================================== ====================
Event                                               Edge
=================================================== ====================
Closing pixel dispatched, slot released             0
Pixel ``weight_valid`` at the partition pin          1
Pixel reads coefficient word k (k = 0 to 2n - 1)    2 + k
New primitive taken by ``vai_command``              2
New ``setup_valid`` at the partition pin             5
New setup loads its read plan                       7
New setup writes coefficient word k                 14 + 2k or later
=================================================== ====================

The pixel's qualifiers and live count are copied into ``vai_pixel_sequencer``
with its ``weight_valid``, so the new primitive's slot information, written
at edge 9, does not reach it. Setup writes one component a cycle and the
pixel reads two, both in word order, so each word is read at least 12 cycles
before it is overwritten. A fence, a bank conflict or a queued setup only
delays the writes. The ``empty`` run reuses every slot in this way after
configurations that change every qualifier and the live count, and closes one
group with an empty packet behind two pixels.

4 Clocking, Reset and Modes
===========================

4.1 Clock
---------

There is one clock domain. ``clk`` enters on the north edge at the middle, and
the top's tree runs along the spine to the four partition clock pins, which sit
at each partition's inner end, so all four instances are equally far from the
root. The top balances its own registers to the insertion delay given by the
partition's timing view. SRAM clock pins are taken from the macro tree and
hung on the register tree.

4.2 Reset
---------

``rst_n`` is synchronous. It is registered at the port (stage 0), copied once
for each partition and once for the top (stage 1), and registered again inside
each partition and in the top (stage 2), which resets every unit. Every
register of both levels therefore enters and leaves reset on the same edge, 3
cycles after the pin, however short the pulse. A reset discards all work in
flight and returns the configuration to its reset value. The vertex banks keep
their contents but count as never written.

The units run on until stage 2 resets them, so the earlier stages hold the
port outputs low in the meantime. With ``rst_n`` sampled low at edges n to
m - 1, the outputs are held as the following table shows.

=============== ==================================== ==================================== ==========================
Cycles after    Ready outputs                        ``res_valid``                        Credit counter
=============== ==================================== ==================================== ==========================
n to m - 1      Masked by stage 0                    Masked by stage 0                    Cleared by stage 0
m               Ready registers loaded low (stage 0) Output register loaded low (stage 0) Counts from edge m
m + 1           Ready registers loaded low (stage 1) Output register loaded low (delayed  Counts
                                                     stage 0 copy)
m + 2           Ready registers in reset (stage 2)   Output register loaded low (stage 2) Counts
m + 3           Can rise                             Can rise                             Counts
=============== ==================================== ==================================== ==========================

Dispatch runs until stage 2 resets it at edge n + 3, but no pixel that it
dispatches from edge n + 1 on keeps a credit. The counter is cleared at edges
n + 1 to m, and after a pulse of one cycle it holds at most one credit before
edge n + 3, while a pixel needs at least two. The beats of pixels dispatched
before the reset are masked at the port and then discarded with the
partitions' state.

4.3 Modes and scan
------------------

The functional mode holds ``scan_en`` low and runs at 1.0 GHz. The shift mode
holds ``scan_en`` high at 100 MHz. Every flip-flop is a scan flip-flop, and
because ASAP7 scan flip-flops have no asynchronous reset, the reset is
synchronous. Clock gates are inserted in synthesis on enabled register banks
and in the RTL on the write buffer entries, with the test enable on
``scan_en``. Each partition has 4 chains. Each of the 16 top chains runs
through a segment of top flip-flops and one partition chain, with a lock-up
latch where it crosses between levels.

5 Floorplan
===========

5.1 Top
-------

The top outline is 461.592 um by 166.320 um, an aspect ratio of 2.78 to 1,
against the strip of 3.8 to 4.2 to 1 that the block is specified as; the
strip outline was tried and missed the spine's cut bound (section 5.5).
The outline lies between the rasterizer to the north and the register file
to the south. It is
two partitions wide with the channel between them, and two partitions high
with the spine between them and an edge band of 1.08 um at the north and
south edges. The spine is 61.56 um tall, more than a third of the height,
because it was sized for the busiest cut across it to use no more than half
of the M4 and M6 tracks (section 5.4). The regions are given in the following table (top
frame, origin at the south-west corner, in um).

==================== =========================================== ===========
Region               Place                                       Orientation
==================== =========================================== ===========
South edge band      x 0 to 461.592, y 0 to 1.080
``u_partition_sw``   x 0 to 226.368, y 1.080 to 52.380           R0
``u_partition_se``   x 235.224 to 461.592, y 1.080 to 52.380     MY
Spine                x 0 to 461.592, y 52.380 to 113.940
``u_partition_nw``   x 0 to 226.368, y 113.940 to 165.240        MX
``u_partition_ne``   x 235.224 to 461.592, y 113.940 to 165.240  R180
North edge band      x 0 to 461.592, y 165.240 to 166.320
==================== =========================================== ===========

The east partitions are mirrored so that every partition's inner end, with its
pins and lanes, faces the middle of the die, and the north pair is flipped so
that every spine edge faces the spine. The spine holds all top logic. Only
the spine has rows, and the channel and the edge bands have none. The top's
logic is placed over only the middle part of the spine's length, under the
partitions' data pins, and the rows toward both ends hold fillers. On the
release 1.0 run's final database the top's logic cells cover 4,825.6 um2 of
the spine's 28,415.6 um2 (17.0%, 17.2% with taps), and 95% of that area lies
between x = 135.6 um and 301.1 um (``scripts/spine_utilization.tcl``). The
rasterizer ports lie in the middle of the north edge band and the result
port in the middle of the south edge band, in the register file's bit order
with bit 0 at the west end.

Partitions use M1 to M6. The top routes across them on M7, which is vertical,
so the rasterizer inputs reach the spine over the north pair and the results
reach the south edge over the south pair without feedthroughs. M8 and M9 carry
power only, so every east-west top net runs in the spine on M2, M4 and M6.

5.2 Partition
-------------

In the partition frame the spine edge is north, the outer edge south and the
inner end east. The macros sit flush with the outer edge, and the data flow
runs from west to east: the four banks, the setup logic, the three coefficient
buffers and then the lanes. Macro pin edges face each other in pairs (R0 and
MY) across channels of about 4 um, which leave room for hold buffers on every
input. All pins sit at the inner end of the spine edge, grouped by interface,
with the clock pin among them.

5.3 Cell counts
---------------

The block was planned at about 123,000 cells as placed and 28 macros, with
about 27,000 cells in each partition and 15,000 in the top. The measured
counts are given in the following table. Cells are standard cells with
buffers and tie cells, without macros, partition instances, taps and fillers.
At synthesis they are counted in the synthesized netlist, and as placed in the
final database.

=================== ======== ========= ======== ========================================
Level               Planned  Synthesis Placed   Run
=================== ======== ========= ======== ========================================
Partition, each     27,000   30,121    33,683   Partition fourth build, sign-off run
Top, own cells      15,000   26,903    31,790   Top eleventh build, sign-off run
Block               123,000  147,387   166,522  Four partitions and the top, summed
Macros              28       28        28       Final databases of both builds
=================== ======== ========= ======== ========================================

The block is 35% over the plan as placed, with the 28 macros as planned (four
``fakeram7_256x32`` and three ``fakeregfile_64x64`` in each partition). Of
the 43,522 cells over the plan, 26,732 are in the four partitions and 16,790
in the top. The two lanes hold 9,698 and 9,708 of the partition's 30,121
cells at synthesis. Two lanes are the only count that meets the rate of
section 3.2, because one lane takes 32 cycles a pixel and three lanes give
12 components a cycle to a result beat of eight. The top's own logic
is 26,903 cells at synthesis, of which 16,235 are in the barycentric unit,
most of them in its fully pipelined reciprocal and multiplier. Placement,
the clock tree and hold repair add 12% to the partition and 18% to the top,
mostly hold buffers (2,877 and 3,560 ``HB4xp67`` in the final databases).

The sign-off size check counts the synthesized cells without buffers and tie
cells, which gives 28,350 in the partition and 25,296 in the top, and passes
at both levels.

5.4 Outline sizes
-----------------

The partition outline is set from 53% utilization, counted as standard-cell
area (taps and scan flip-flops included) plus macro area over core area after
the floorplan stage. The macro area is 4 x 351.1 + 3 x 234.1 = 2,106.7 um2.
After the floorplan stage of the fourth build the partition holds 28,359
standard cells of 3,921.5 um2 and 2,040 taps of 59.5 um2, so the core is

   A = (3,921.5 + 59.5 + 2,106.7) / 0.53 = 11,486 um2

The floorplan stage keeps the planned aspect ratio of 4.42 and rounds the
core to whole sites and rows, 226.368 um by 50.760 um (52.98%). One row of
margin at the north and south edges gives a die of 226.368 um by 51.300 um.

The spine height S was set as the larger of the height that the top's cells
need and the height whose M4 and M6 tracks (pitches 48 nm and 64 nm, 36.46
tracks per um together) carry the nets of the busiest east-west cut at no
more than half their number:

   S >= 2 N_cut / 36.46 um

The cut is taken on a routed die, because the clock tree, the hold buffers
and the scan stitching add about 110 nets to it after placement. N_cut is
1,118, the eighth build's busiest cut on its final database (1,075 nets) with
4% added for a new build, which gives 61.33 um. The cells need 18.05 um
(4,700 um2 at 60% over the die width, with a halo of 0.54 um at each edge).
S is rounded up to an even number of rows of 0.27 um, so that both spine
edges carry VSS, which gives 61.56 um (228 rows). On the eleventh build's
final database the busiest cut carries 1,056 nets against 1,122 half-tracks
(94%), which is 47.0% of the spine's 2,245 M4 and M6 tracks. The bound that
the block is now held to is at most 55% of those tracks at the busiest cut of
the routed top, the fill at which builds routed clean (section 5.5); the
release 1.0 outline meets it.

The channel C between the west and east partitions is the first whole number
of sites from 8.64 um at which the mirrored east copies have their M5 pins on
the M5 tracks, which gives 8.856 um against the limit of 10 um. The top
outline is then

   W = 2 x 226.368 + 8.856 = 461.592 um

   H = 2 x 51.300 + 61.56 + 2 x 1.08 = 166.320 um

5.5 Strip outline
-----------------

The top outline is specified as a strip of 3.8 to 4.2 to 1 within a die of
at most 69,000 um2, with a partition die of at most 11,613 um2. The strip
outline is derived in the following order. It was tried and not built: the
block keeps the outline of section 5.4, for the reason given at the end of
this section.

*Partition core.* The partition outline is set from 53% utilization, counted
as standard-cell area (taps and scan flip-flops included) plus macro area over
core area after the floorplan stage. The macro area is 4 x 351.1 + 3 x 234.1 =
2,106.7 um2. The synthesized partition holds 28,359 standard cells of
3,921.5 um2 after the floorplan stage, and about 2,000 taps of about 58 um2,
so the core is

   A = (3,921.5 + 58 + 2,106.7) / 0.53 = about 11,480 um2

*Partition height.* The height Hp is bounded below by the 42 um banks, which
sit flush with the outer edge, a row of margin (0.27 um) at each die edge, and
a strip of rows between the banks and the spine edge for the routes from the
pins to the banks. At 4 to 1 the top die is W x W / 4 with W = 2 x 11,613 /
Hp + C, so Hp must be at least 45.90 um (170 rows) for the die to stay within
69,000 um2 at that ratio. The floorplan stage takes 168 core rows (45.36 um,
an even count as before) and the two margin rows, Hp = 45.90 um, which leaves
3.36 um of rows above the banks.

*Partition width.* Wp is the widest multiple of the 1.728 um width step (a
multiple of the site and of the M5, M6 and M7 pitches) whose die stays within
11,613 um2, since 53% exactly would give a core of 253.2 um and a die of
11,623 um2:

   Wp = 1.728 x floor(11,613 / 45.90 / 1.728) = 252.288 um

which gives a die of 252.288 um by 45.90 um (11,580.0 um2) and 53.19%
utilization after the floorplan stage of the outline trial.

*Channel.* The channel C between the west and east partitions is the first
whole number of sites from 8.64 um at which the mirrored east copies have
their M5 pins on the M5 tracks, which gives 8.856 um against the limit of
10 um. The top width is then

   W = 2 Wp + C = 2 x 252.288 + 8.856 = 513.432 um

*Spine.* With edge bands E of 1.08 um, the height is H = 2 Hp + S + 2 E. The
ratio range gives H from W / 4.2 = 122.25 um to W / 3.8 = 135.11 um, and the
die-area goal H <= 69,000 / W = 134.39 um, so the spine S lies between
28.29 um and 40.43 um (34.40 um at 4 to 1). The spine is the tallest even
number of rows within that range, so that its busiest cut has the most
tracks and both spine edges carry VSS:

   S = 148 rows x 0.27 um = 39.96 um

   H = 2 x 45.90 + 39.96 + 2 x 1.08 = 133.92 um

which gives 513.432 um by 133.92 um, 3.834 to 1 and 68,758.8 um2.

*Cut bound.* The busiest north-south cut of the routed top uses at most 55%
of the spine's M4 and M6 tracks (pitches 48 nm and 64 nm, 36.46 tracks per
um together). Release 1.0's builds whose busiest routed cut used 56% or less
of those tracks routed clean, and those at 79% to 92% left markers in those
cuts. At 39.96 um the spine holds about 1,457 M4 and M6 tracks, so the bound
is 801 nets (``scripts/spine_cuts.tcl`` counts the tracks and the nets).

*Trial.* The top was placed at this outline with partition abstracts of the
new shape, the partition pins spread along the spine edge in the order of
the data flow, in three arrangements (``runs/outline_trial.rst``). The
busiest cut came to 859, 1,019 and 1,065 nets at placement, over the bound
of 801 before the clock tree, the hold buffers and the scan stitching add
about 110 nets to it. The partition buses (the shared write bus, a copy of
the weight bus, each pair's setup commands and results, about 520 nets) meet
at every cut near the inner ends, since the units that they serve stand at
the middle of the strip under the rasterizer and result ports, and the
barycentric unit, whose own nets are 315 of the 859, takes its interface
with it wherever it is held. The outline therefore stays that of section
5.4, and the top's die-area goal stands open.

The floorplan check derives the top outline from the partition's die at the
partition's floorplan stage and fails on a ratio outside 3.8 to 4.2 or a die
over 69,000 um2. On the release 1.0 outline that item is open, with the
cause above, on the project's pending list.

6 Power Grid
============

The partition grid uses M1 and M2 rails, M5 vertical and M6 horizontal straps,
and M5 straps across the SRAMs' M4 power stripes. Its M6 straps are its supply
pins. The top adds M7 vertical straps, which land on the partitions' M6 pins,
and an M8 and M9 mesh. Supplies enter on M9 from the package bump array, one
VDD and one VSS bump in each 50 um by 50 um cell of the outline, each given as
feed points on the M9 straps under a 16 um pad. The 3% static drop per rail is
shared as 0.75% inside the partition and 2.25% at the top. The partition's
share is taken with its rails fed only where the top's M7 straps land on its
M6 pins, and the top's at the partition pins, and the two are summed per
rail against 3% in the release run. Power is analysed on
the workload's activity with 2.0 mW for each 256x32 macro and 1.5 mW for each
64x64 macro.

7 Constraints
=============

Both levels are timed at SS (0.63 V, 100 C) for setup and at FF for hold,
with 5% OCV on cells and nets and 10% on the
typical-only macros. Uncertainty is 30 ps for setup and 10 ps for hold. The
top's port budgets are 400 ps on the rasterizer ports and 500 ps on the result
port and its credit input, counted from the mean clock arrival at the port
registers. One partition constraint set serves all four instances. Its first
budget gave the top 650 ps of each boundary path and the partition 350 ps. It
was rebudgeted once from flat timing with extracted parasitics across both
levels, and both versions are kept with the table of budgeted against flat
slack at every partition port. In the rebudgeted set each port's -max is the
top's latest arrival (inputs) or required time (outputs) over the four
instances at SS and FF plus 20 ps, and its -min the top's earliest time minus
10 ps, so that later changes at the top keep the partition's budget. The
partition is built and signed off with that set, and the final flat run
holds every partition port of every instance to it.

The top holds its own side of each boundary path to that budget. Its clock
tree and routing stages repair against budget views of the partition: the
partition's timing views with each input's setup and hold check raised by
the port's budget slack at that corner, the worst over both modes. The
top's sign-off, its ECO round and its reports read the partition's own
views. Output ports are not held this way, since one clock-to-output arc
serves both the latest and the earliest arrival; the final flat run checks
them.

The partition's views take the setup check of every data input (every input
but the clock) at an upper input transition T = 250 ps, below the kit's
maximum of 320 ps, and give each data input T as its maximum transition, so
that the top repairs every partition input to at most T and the sign-off
electrical check judges it at every corner. Their hold checks, clock-to-output
arcs and clock tree paths stay at an ideal input transition, the fastest
edge the top can give, because a slower assumed edge adds pin-to-register
delay that a fast pin does not have and would relax hold. Each corner's
view is written from two timing models of the routed partition in one
session, one with every data input at T and one ideal, and the setup values
are taken from the first (``scripts/view_transition.py``). On the release
1.0 partition the setup checks at T lie 30.0 to 62.8 ps above the ideal ones
at SS (53.1 ps on average), and 25.4 to 49.0 ps at FF. Release 1.0's views
took both checks at an ideal transition, and the budget views added 40 ps
to each setup check instead; that allowance is gone. The release step
``input_transitions`` fails on any partition input above T at SS in any
instance.

8 Verification
==============

A Python reference model computes every result beat bit for bit from the
ordered primitive, write and pixel streams, and generates the testbench's
cases. The self-checking top-level testbench drives those streams with random
gaps and credit returns, compares every beat, holds the ports to the protocol,
and measures the sustained rates on the workload run. The partition is tested
where it stands in the top. The project's own scripts check the latency, the
floorplan and scan targets, utilization and the SLVT share. Sign-off is the
installed ``signoff`` command.
