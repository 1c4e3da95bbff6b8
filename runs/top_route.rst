.. ----------------------------------------------------------------------------
.. top_route.rst : top routing, GDS and first full sign-off
.. ----------------------------------------------------------------------------

=====================================
Top Routing, GDS and First Sign-off
=====================================

The top was rebuilt from synthesis on 2026-12-23 with the flow of commit
``e7c65e8`` and the views of the signed-off partition (third build). The
routing stage took 9,034 s and reported::

   extracted                ss  setup WNS    -10.1 TNS      -10.1   hold WNS     11.6 TNS        0.0 ps
   extracted                ff  setup WNS    205.3 TNS        0.0   hold WNS     -8.0 TNS      -55.0 ps
   router violations               2
   antenna violations              0

The ECO stage stopped in setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ingress/place2788/Y'
     and net 'u_ingress/net2788' at grid (342855, 73245): found route to 1 pins, expected 2

So the routing-stage database was taken, in a scratch copy, as the ECO
result and streamed by the finish stage (the GDS reads back with 280,346
instances of 97 cells). The finish stage first stopped on the partitions'
empty SRAM cells, which the top's settings now allow as the partition's do.
A first run of the same flow on the earlier partition views had routed with
no violation, and its ECO round, after a router stop on an untouched pin
(DRT-1231), rerouted every net and was stopped at 1,517 violations after
eight iterations.

The full sign-off run (``signoff run signoff/vai_top.toml -j 10 --record``)
ended::

   SIGNOFF FAIL vai_top (not signed off): 20 passed; failed: equiv, rtl, structure,
     routing, ir, drc, slack, clocks, electrical

Setup slack is +3.7 ps at SS and hold -8.0 ps at FF (35 endpoints), power
231.2 mW. Every failed item is listed in ``signoff/pending`` with its figure
and cause. The five constant outputs of the structure check are the reserved
tag bits, now listed under [[allow]], and the structure check then passed
(``--only structure,equiv``).

On the final netlists, ``tests/xprop/run.sh vai_top`` and
``tests/scan/run.sh vai_top final`` gave::

   XPROP PASS: 5 control outputs known after 32 reset cycles
   SCAN PASS: vai_top final, 16 chains shift, and the broken chain 0 is caught

Flat timing (``scripts/flat_timing.sh final``) read setup +14.6 ps at SS and
hold -47.8 ps (SS) and -36.2 ps (FF) in functional mode, with negative hold
at the partition outputs result_data, result_valid and setup_done of the NW
and SE copies (down to -4.0 ps at the port)::

   FLAT FAIL: negative flat slack in func/ss func/ff shift/ff

The rebudget from these tables (``scripts/flat_timing.sh final rebudget``)
failed, since the scan ports' flat figures would leave the partition
negative slack::

   REBUDGET FAIL: scan_in -max 5179 ps leaves the partition -4485.8 ps of setup slack in func at SS
   REBUDGET FAIL: setup_done_slot -min -61 ps leaves the partition -0.1 ps of hold slack in shift at FF

The partition constraint set is therefore unchanged. The worst flat hold
paths were not read. The routed top is shown in ``runs/vai_top_final.png``.

2 Second Build
==============

The top was rebuilt from synthesis on 2026-12-23 with the flow of commit
``72ae90e``, on the partition views of its rebuild on the same flow, which
are identical to the signed-off ones. The changes answer the first
sign-off's misses as follows.

.. list-table::
   :header-rows: 1

   * - Miss in the first sign-off
     - Cause found
     - Change
   * - rtl registers, 1,201 of 5,762
     - Synthesis widened the reciprocal unit's arrays and named packed words
       after other elements
     - Arrays mapped before synthesis (``synth_memory_nowiden``)
   * - V6.S.1-2-3, 20,974 markers
     - Stacked M2 to M7 vias of the spine rails at a 66 nm cut pitch
     - The stack takes the 78 nm cut pitch
   * - VSS drop 15.9%
     - The spine's outer VSS rails kept one via each, since the partitions'
       grid halo cut the others
     - Partition grid halo of half a row
   * - VDD drop 3.12%
     - Each partition's current enters its M6 pins at their centres and
       reaches M8 over long M7 runs
     - M7 straps at 5.4 um, M8 straps at 6.0 um
   * - Input slew 456 ps
     - Input buffers placed by their loads, up to 195 um from their ports
     - Port buffers fixed under their ports before global placement
   * - 438 nets on M8
     - Pin access started the detailed router while the global router's
       ceiling layer was set
     - Pin access runs first
   * - Clock slew 146.5 ps at TT
     - Tree nets in the spine up to 100 um long
     - Tree nets limited to 40 um (``clock_max_wire_um``)
   * - Hold at FF, ECO stop (RSZ-0074)
     - Rebuffering in the ECO round builds trees from global routes
     - The top's ECO setup repair sizes only
   * - Flat hold at partition ports
     - The top balanced its registers to the partitions' latest register
       (max_clock_tree_path), 40 to 65 ps after their mean
     - The views write the mean register arrival, which the top's tree
       meets

The first global route of this build overflowed twice at two result pins
that ``place_pin`` had moved one track towards an M7 strap. Pins now keep
M7's wide-metal spacing from the straps, and global routing then ended with
no overflow after seven extra iterations. The stage summaries read::

   tree built                   ss  setup WNS    -73.9 TNS    -1808.3   hold WNS   -116.1 TNS   -36137.3 ps
   repaired                     ss  setup WNS     19.1 TNS        0.0   hold WNS     19.1 TNS        0.0 ps
   repaired                     ff  setup WNS    265.4 TNS        0.0   hold WNS      6.6 TNS        0.0 ps

Balanced to the partitions' mean arrival, the tree needed 83 hold buffers
after clock tree synthesis, against 4,373 in the first build. The partition
registers sit 445.2 ps after the root at SS by their views, and the top's
registers 441.9 ps on average.

Detailed routing of this build converged far more slowly than the first
build's. After the same number of iterations the router reported::

   first build    19036  4408  3411  1386   852   519   302   200    69    43
   second build   28848 12482 11170  5158  4047  3409  3070  2780  2451

The violations after the fourth iteration were mostly M2 and M3 shorts, M6
shorts (361) and end-of-line keep-outs on M2 and M4. No signal wire was on
M8 or M9 in the router's layer summary. The halved M7 pitch had doubled the
stacked vias from the spine's rails to M7 (85 on each rail against 43),
and each stack takes a landing on M3 to M6 in the spine's routing. The run
was stopped after the ninth iteration (about 3.2 hours into the stage).

3 Third Build
=============

The third build keeps the M7 straps at 10.8 um in the spine and puts the
5.4 um pitch over the partitions only, in a macro grid for each column of
partitions whose straps join M8 there. Its power grid gives 2,064 VDD stacks
in the spine, half the second build's, with 830 M6 to M7 via arrays and 672
M7 to M8 via arrays over each half of the partitions (VDD). It was started
from synthesis with the flow of the commit that adds this section.

After its clock tree, the third build read::

   repaired                     ss  setup WNS    -16.9 TNS      -81.1   hold WNS      3.0 TNS        0.0 ps
   repaired                     ff  setup WNS    263.4 TNS        0.0   hold WNS    -10.7 TNS      -10.7 ps

with 267 hold buffers. The one hold miss is a scan path inside the
reciprocal (shifted_sum to shifted_carry, QN to SI) across 53 ps of clock
skew; the routing stage repairs hold again. Its global route ended with no
overflow.

Its detailed routing was still running when this record was written, after
these iterations::

   first build    19036  4408  3411
   second build   28848 12482 11170
   third build    23191  8303  7955

It stands between the first two builds so far. The first build's grid in the
spine is the same, so what remains against it is the placement: the port
buffers fixed below their ports and the tree's 40 um net limit. Neither has
been checked apart.

4 Diagnosis of the Third Build and the Fourth Build
===================================================

The third build's routing stage was rerun in a scratch copy of its clock
tree database to the end of the first detailed-routing iteration, with the
router's marker report written. Of its 23,191 markers, 22,868 lay in the
spine, 319 over the partitions and 4 in the channels. Two causes were read
from the markers:

- 316 M6 shorts lay at the north die edge (y 128.32 to 128.35 um), between
  port nets and the M6 obstructions and supply pins of ``u_partition_nw``
  and ``u_partition_ne``, which reached the die edge. 170 of the 387 north
  port nets left their pin on M7 on a track of their own, dropped to M6
  about 1 um below the pin and jogged 0.08 to 0.48 um to the M7 track that
  track assignment had given them. The south ports had none (0 of 290).
  The access points are planar, south, on M7, and the global route guides
  are sound. That the first build's 438 nets on M8 came from the same jogs
  made on M8 is a guess from their place, not a reading.
- 2,601 M3 shorts, 2,260 of them with VDD or VSS, all lay under the spine's
  M7 straps, where each rail-to-M7 stack (seven cuts a level at a cut pitch
  of 78 nm, about 0.5 um wide) blocks about 14 M3 tracks at the rail. An
  example is net ``u_barycentric/_07113_``, whose M3 wire runs from a pin
  under a strap across the rail. Obstructing those columns on M3 and M5 for
  the global router changed its M3 resources only from 586,955 to 584,043
  tracks, so the global router had counted them already, and the idea was
  dropped.

The fourth build (commit ``8c32592``, with the ECO bound of ``bcb0778``)
moved the partitions 1.08 um in from the north and south die edges, leaving
bands with no rows for the port nets (die 461.592 x 131.760 um), bounded
detailed routing at ten iterations, and wrote a new bump model. Its stage
summaries read:

- Global route after placement: setup -52.1 ps (reciprocal unit), no
  overflow.
- Clock tree, repaired: setup -95.9 ps at SS (TNS -428 ps), on a path in
  the reciprocal (``g_step[9]`` to ``g_step[10]``) with a long wire and
  72 ps of negative skew; hold +16.9 ps at SS and +8.8 ps at FF; 616 clock
  buffers; the blocks' balance within 1.0 ps after four stages; mean
  register arrival 415.6 ps at SS and 242.5 ps at FF.
- Routing stage, repair at global route: setup -38.8 ps, 235 hold buffers.
  The worst endpoint is the enable of a clock gate in the ingress unit
  (``u_ingress/_2793_/ENA``), fed from the ``prim_valid`` input. The gate is
  clocked at 203 ps while the registers it gates, the skid registers spread
  along the 180 um north port band, are clocked at about 448 ps. This is
  structural: a gate per region, or a change in the RTL or constraints, would
  answer it. Neither was made.

Detailed routing reported::

   fourth build   24340  9973  9098  5155  4573  4095  3615  3474

and was at 3,392 violations 90% into the ninth iteration when the machine
was shut down. No database of the run was kept. The M6
shorts at the north edge were answered by the bands (204 at the first
iteration against 477, 52 at the second against 351); the M3 shorts at the
rails stayed.

5 Narrow Stacks in the Spine
============================

The spine's rails reach M7 through a stack of vias whose landings on M3 to
M6 are as wide as the M7 strap's via array. The grid now joins M2 to M7
with at most two cut columns (``stack_columns_m2_m7``), so the landings are
about 0.12 um wide instead of 0.5 um (commit ``255b4da``, on the fourth
build's flow). From the fourth build's placement and clock tree (the same
clock tree summary), detailed routing reported::

   fourth build   24340  9973  9098
   narrow stacks  18440  5343  4517

with M3 shorts at 635 after the first iteration (2,946 in the fourth build)
and 285 after the second (2,481). The run was stopped after its third
iteration, since it was a trial in a scratch copy. The narrow stacks are the
fifth build's grid. Whether two cuts a level carry the spine's current
within the drop target is read from the fifth build's sign-off.

6 Fifth Build
=============

The fifth build was started from synthesis on 2026-12-24 into an empty build
folder, on the partition views of the rebuild in the partition record
(section 5), with the narrow stacks of section 5 and two further changes:

- The ingress unit is kept out of clock gating at the top. Each of its six
  gates took its enable from a port in the same cycle and drove skid
  registers spread along the north port band, so the tree clocked the gate
  about 245 ps ahead of its registers (the fourth build's worst endpoint).
  The top's netlist has 46 clock gates, without the ingress unit's six, and
  27,733 cells instead of 26,461.
- The ECO round's router runs until it is clean, with a bound of 20
  iterations instead of one.

The stage summaries read::

   global route             ss  setup WNS     -8.7 (placement)
   tree built               ss  setup WNS    -61.7 TNS     -979.3   hold WNS   -162.5 TNS   -55872.8 ps
   repaired                 ss  setup WNS     31.2 TNS        0.0   hold WNS     14.9 TNS        0.0 ps
   repaired                 ff  setup WNS    252.8 TNS        0.0   hold WNS      9.7 TNS        0.0 ps
   global route             ss  setup WNS    -52.9 TNS     -471.6   hold WNS     11.1 TNS        0.0 ps
   repaired                 ss  setup WNS     23.4 TNS        0.0   hold WNS     12.9 TNS        0.0 ps
   extracted                ss  setup WNS    -27.6 TNS      -84.5   hold WNS      7.3 TNS        0.0 ps
   extracted                ff  setup WNS    201.4 TNS        0.0   hold WNS     -2.4 TNS       -2.4 ps
   router violations              81
   antenna violations              0

The tree needed eight stages of delay at the registers' root to meet the
partitions' insertion delay (mean register arrival 470.3 ps at SS, against
415.6 ps in the fourth build). The routing stage's repair at global route
resized 138 cells for setup, whose worst endpoint was the enable of a clock
gate in the command unit, and added 614 hold buffers, most of them on the
ingress unit's port registers, which now have no gate to delay their clock.

Detailed routing converged as the first build's had, and faster::

   first build    19036  4408  3411  1386   852   519   302   200    69    43
   fifth build    16112  3009  2409   537   258   199   143   136    94    81

Its tenth iteration, the first in the router's guides-tiles mode, took 94
minutes with one worker running alone for most of it (a stack sample showed
the maze search of one net), and the stage took 10,128 s in all. After
extraction the worst setup path runs from ``u_ingress/packet_data[2]_reg``
through the command unit to the enable multiplexer of a vertex skid
register, with a 190 ps wire on an 81-load enable net along the port band and
108 ps of negative skew (-27.6 ps). The ECO round's sizing took it to
+5.3 ps on the routing stage's parasitics, and its hold repair added 51
buffers (worst -2.4 ps at FF on ``vtx_attr[4]`` to its skid register).

The ECO round changed 55 cells and rerouted 112 nets. Its router then
reported::

   ECO round      678   402   396    91

and had started its first guides-tiles iteration, the mode in which the
routing stage had spent 94 minutes, when the machine stopped. Started again
on the same database, the round repeated the same repair and the same
counts, and its first guides-tiles iteration then took 79 minutes on one
core (cpu time 01:22:32, elapsed 01:18:47) for five markers::

   ECO round      678   402   396    91    86

The run was stopped in the next guides-tiles iteration, since at that rate
the bound of 20 iterations lay some 18 hours away. The routing stage's 81
markers (42 shorts, 18 end-of-line keep-outs, 13 metal spacings, on M2 to
M4 around two of the spine's rail stacks) all lie in one window of about
15 by 12 um at x = 250 to 265 um, y = 60 to 72 um, where the cells fill
60 to 63% of the area against 45 to 57% along the rest of the spine
(588 cells, 120 of them hold buffers, 119 of those from the clock tree
stage's repair).

The router's guides-tiles mode starts below some 100 markers, and each of
its workers spans the merged global-route guides of the nets in a marker,
so one worker ran alone for the whole iteration. The round's router was
therefore bounded at four iterations (0 to 3), its whole-die passes, and
the round was run again from the routed database::

   routed                   ss  setup WNS    -27.6 TNS      -84.5   hold WNS      7.3 TNS        0.0 ps
   routed                   ff  setup WNS    201.4 TNS        0.0   hold WNS     -2.4 TNS       -2.4 ps
   router violations              81
   changed                        55 cells      112 nets
   after round              ss  setup WNS    -26.9 TNS     -227.1   hold WNS      9.5 TNS        0.0 ps
   after round              ff  setup WNS    227.5 TNS        0.0   hold WNS      4.7 TNS        0.0 ps
   router violations              91
   antenna violations              0

The round took 2,163 s, the finish 113 s and the three views 27, 24 and
27 s. The round's sizing had reached +5.3 ps on the routing stage's
parasitics, but after its own extraction the same ingress path read
-26.9 ps: the routing stage's SPEF has no parasitics for two nets of a
clock gate that the routing stage's repair cloned
(``clonenet_1_u_command/_1991_`` and the pins of
``clone_1_u_command/_3841_``, STA-1650 and STA-1648 on reading it back),
whose names hold a ``/`` that the SPEF writer did not escape.

6.1 Sign-off of the fifth build
-------------------------------

``SIGNOFF_ARGS=--record RELEASE_JOBS=8 make signoff`` then ran on this
database (both levels up to date, so it went straight to the release
script). The partition passed again (SIGNOFF PASS, 442 s, the same
figures as in the partition record). The top's run took 1,327 s and
read::

   FAIL  routing      4 of 22 items passed
   FAIL  ir           1 of 3 items passed
           fail drop/VSS: 2.4673 % (at most 2.25), 17.3 mV at u_partition_sw (185.616, 29.253)
   FAIL  lvs          6 of 7 items passed
           fail shorts: 21 shorts: VDD to net3004 to net3511 to net3779, ...
   FAIL  slack        29 of 34 items passed
           fail setup/func/SS: -0.026901 ns (at least 0), u_ingress/packet_data[1]_reg/QN to
           u_ingress/vtx_skid_entry[45]_reg/D; 28 of 13133 endpoints miss, by 0.2271 ns in all
   FAIL  clocks       9 of 12 items passed
           fail port_skew/func/SS/clk: 0.060785 ns (at most 0.05), u_ingress/pixel_data[69]_reg/CLK
           at 0.5303, mean 0.4695; 6 of 1027 port registers over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 13 pins over; worst u_dispatch/_1988_/Y 0.4066 ns (at most 0.32)
   FAIL  drc          3 of 9 items passed
           fail rule/M4.AUX.3, M4.S.1, M4.S.2, M6.AUX.3: 16 markers, all at x = 251 to 263 um
   OPEN  equiv        5 of 6 items passed
   OPEN  rtl          4 of 6 items passed
   figures: synth_cells=27729 die_area_um2=60819 core_area_um2=60819 cell_area_um2=5085.3
   wire_length_um=3.3217e+05 power_mw=233.41 period_ns=1 setup_slack_ns=-0.026901
   hold_slack_ns=0.004741 timed_endpoints=26872
   SIGNOFF FAIL vai_top (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks;
   open: equiv, rtl, electrical

Compared with the first build's sign-off (section 1), hold passes at every
corner and mode, and so do the grid and the deck's V6 and M8 rules (the via
pitch of 0.078 um, and detailed routing held to M7), the top layer, the
clock slew, structure, power (233.41 mW) and VDD drop. Every routing, LVS
and DRC marker lies in the spine window above, at x = 247 to 263 um, y = 60
to 73 um. The VSS drop is worst inside the south-west partition. The
electrical slew misses are long nets after routing: the flow repairs slew
only at placement. The rtl check's register item went from 1,201 differing
registers to 33 undecided ones: the RTL's
``u_barycentric.u_mul.s1_sum[7:0]`` have no partner, since synthesis removed
bits 7:0 of ``s1_sum`` and ``s1_carry``, and the netlist's ``u_ingress``
``packet_data`` and ``prim_skid_data`` bits 31:18 have none in the RTL. The
two 'tool:' rows (equiv:macros, rtl:macros) were run again and fail on the
same 16 partition scan inputs, so they stay. Every miss stands in
``signoff/pending`` with its figure and cause.

The project's own checks in the same release run passed on the final
databases: floorplan, scan and layers at both levels, SLVT 0.54% of the
top's 34,542 cells, the scan shift through all 16 top chains (longest
1,374 cycles) with the broken chain caught, the four-state run (5 control
outputs known after 32 reset cycles), the partition's utilization
(52.98%) and the latency (11 cycles).

Flat timing on the two levels' final netlists (the release script's
``scripts/flat_timing.sh final``) read::

   func ss: flat worst setup -26.9 ps, hold 9.5 ps
   func ff: flat worst setup 272.4 ps, hold 2.1 ps
   shift ss: flat worst setup 4581.8 ps, hold 29.9 ps
   shift ff: flat worst setup 4772.4 ps, hold 6.5 ps
   FLAT FAIL: negative flat slack on internal paths in func/ss, tables in build/flat_timing/final

Its one miss is the top's own ingress path above. No partition port slack
is negative in any mode or corner, and hold, which failed flat on the first
build down to -47.8 ps, holds everywhere. The top's port paths, not judged,
read -9.2 ps setup at SS against the flat mean arrival.

The rebudget from these tables (``scripts/flat_timing.sh final rebudget``)
wrote a new partition constraint set and timed it again in all four
instances::

   rebudget: left to the partition's hold repair: result_data -min -50 ps leaves the
   partition -8.2 ps of hold slack in func at FF, with -max relaxed by 444 ps
   rebudget: miss func ss u_partition_ne/result_data hold: flat 17.3 ps below budget 50.1 ps
   ...
   REBUDGET FAIL: 11 flat port slacks below their budget, tables in build/flat_timing/final/rebudget

The eleven misses are hold budgets at the partition outputs (result_data,
result_valid, setup_done and setup_done_slot, in func and shift at SS)
whose new -min values ask for more hold than the flat run gives. The
partition's constraint set is therefore unchanged; the table and the set
it wrote are kept in ``runs/rebudget`` (generated by
``scripts/rebudget.py``), and the set before it is
``constraints/vai_partition_*.sdc``.

``make handoff`` then gathered both levels' GDS, abstract, Liberty for each
corner, netlist, SPEF and SDC (11 files a level, HANDOFF PASS). ``make
signoff`` itself ended with exit 2, since the top's sign-off and flat
timing failed. The picture in ``runs/vai_top_final.png`` is the sixth
build's (section 7.1).

7 Sixth Build
=============

The sixth build was started from synthesis on 2026-12-24 in a build folder
of its own, on the same partition views, with one RTL change after freeze
(``runs/rtl_freeze.rst``, section 3): each skid register of the ingress
unit loads on every edge while it is empty, so that the command unit's
take no longer reaches the enable of the vertex skid registers, the fifth
build's worst path. ``tests/formal/run.sh`` proves the unit's outputs equal
to the frozen form (sby, abc pdr, about 10 s), and the top's bench,
coverage and mutants passed with it (``signoff run --only
lock,design,bench,coverage,mutants``: 15 of 15 bench items, the same three
survivors).

A probe on each build's tree database (``cts.odb``, placement parasitics,
SS) gave the worst setup slack into each group of ingress registers::

   registers            fifth build   sixth build
   vtx_skid_entry           +36.0        +211.4
   write_* (main)           +44.7         +36.5
   packet_data              +41.8         +41.4
   prim_skid_data          +113.6        +220.6
   pix_skid_data           +152.9        +244.5
   pixel_data              +115.3         +54.7

The stage summaries read::

   global route             ss  setup WNS    -19.9 (placement)
   tree built               ss  setup WNS    -17.6 TNS      -60.2   hold WNS   -148.4 TNS   -48282.8 ps
   repaired                 ss  setup WNS     34.4 TNS        0.0   hold WNS     24.0 TNS        0.0 ps
   repaired                 ff  setup WNS    268.1 TNS        0.0   hold WNS      7.1 TNS        0.0 ps
   tree                     ss  mean clock arrival    455.6 ps
   global route             ss  setup WNS    -24.9 TNS     -105.8   hold WNS     18.9 TNS        0.0 ps
   repaired                 ss  setup WNS     22.7 TNS        0.0   hold WNS     19.6 TNS        0.0 ps
   repaired                 ff  setup WNS    230.1 TNS        0.0   hold WNS      6.6 TNS        0.0 ps
   extracted                ss  setup WNS    -23.1 TNS      -70.6   hold WNS     21.7 TNS        0.0 ps
   extracted                ff  setup WNS    233.9 TNS        0.0   hold WNS     -1.0 TNS       -1.0 ps
   router violations             103

The routing stage's repair at global route resized 89 cells and added 90
hold buffers, against 138 and 614 in the fifth build. Its first detailed
route reached 79 markers after six iterations and turned to the
guides-tiles mode in its seventh, so it was stopped and the stage was
bounded at six iterations (0 to 5). That setting lies in the level's
settings file, which every stage reads, so the build ran again from
synthesis: the netlist was byte-identical and the tree's figures the same
to the last digit, while the router's counts differed slightly between
the two runs (2,550 and 2,527 markers after its second iteration), with
the same inputs and eight threads::

   sixth build    15399  2527  1759   326   194   103

The stage took 3,695 s. The 103 markers (41 end-of-line keep-outs, 25 metal
spacings, 21 shorts, 10 end-of-line spacings, 6 cut spacings) lie in two
spine windows, at x = 200 to 220 um and x = 250 to 260 um, both at y = 70 to
80 um (one at y = 60 to 70 um). After extraction the worst setup path runs
from ``u_barycentric/head[0]_reg`` through a chain of six placement buffers
(fanouts up to 41) and an AOI21x1 that drives a 30.5 fF wire at 379 ps slew
into ``u_dispatch/weight_data_west[44]_reg``, with the barycentric register
clocked 84 ps after the dispatch register (-23.1 ps).

The ECO round (3,884 s) read::

   routed                   ss  setup WNS    -23.1 TNS      -70.6   hold WNS     21.7 TNS        0.0 ps
   routed                   ff  setup WNS    233.9 TNS        0.0   hold WNS     -1.0 TNS       -1.0 ps
   router violations             103
   changed                        11 cells       26 nets
   after round              ss  setup WNS      6.5 TNS        0.0   hold WNS     21.3 TNS        0.0 ps
   after round              ff  setup WNS    233.8 TNS        0.0   hold WNS      6.2 TNS        0.0 ps
   router violations             535
   antenna violations              0

Its sizing (four Vt swaps) and seven hold buffers met setup and hold on the
round's own extraction. Its router stopped in its third iteration on a pin
without an access point (DRT-1231 at
``u_barycentric/u_recip.g_step[7].shifted_carry[17]_reg/SI``, a net that
the round had not touched); the round removed that net's wires and ran the
router again, whose four iterations read::

   ECO round, second run    929   866   866   535

So the whole-die iterations, which rip up every net in each window, left
five times the markers that the routing stage had handed over: 389 metal
spacings, 73 end-of-line keep-outs, 41 shorts and others, mostly along the
spine at y = 60 to 80 um, 155 of them at x = 200 to 220 um.

7.1 Sign-off of the sixth build
-------------------------------

After the finish and views, ``signoff run signoff/vai_top.toml -j 8
--record`` ran on the sixth build (1,464 s for its DRC, the longest check)::

   PASS  slack        30 of 31 items passed
   FAIL  electrical   1 of 13 items passed
           fail capacitance/func/SS: 2 pins over; worst u_barycentric/_17566_/Y 30.29 fF (at most 23.04)
           fail slew/func/SS: 131 pins over; worst clone_1_u_command/_3840_/ENA 0.7432 ns (at most 0.32)
   FAIL  routing      4 of 26 items passed
   FAIL  drc          3 of 9 items passed
           fail rule/M4.AUX.3: 10 of 'M4 may not bend' at (218.34, 72.36) in vai_top, ...
   OPEN  lvs          6 of 7 items passed
           fail shorts: 7 shorts: VDD to net3923 to result_data[81] to wr_data[105], ...
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 2.4686 % (at most 2.25), 17.3 mV at u_partition_sw (185.616, 29.253)
   FAIL  levels       0 of 1 items passed
           fail vai_partition: build/signoff_runs/release_vai_partition/report.json says PASS,
           but changed since: rtl/vai_ingress.sv
   figures: synth_cells=26903 die_area_um2=60819 cell_area_um2=4970.8 wire_length_um=3.3801e+05
   power_mw=233.44 period_ns=1 setup_slack_ns=0.006508 hold_slack_ns=0.004775 timed_endpoints=26874
   SIGNOFF FAIL vai_top (not signed off): 19 passed; failed: routing, drc, slack, clocks,
   electrical, levels; open: equiv, rtl, ir, lvs

Setup and hold are met in both modes at all three corners: +6.5 ps setup at
SS (``u_barycentric/u_recip.g_step[9]`` to ``g_step[10]``) and +4.8 ps hold
at FF (``vtx_valid`` to ``u_ingress/vtx_skid_valid_reg``). The port clock
skew is 41.6 ps at SS against 50 ps, and VDD drops 2.085%. The slack and
clocks checks failed only on the fifth build's rows in ``signoff/pending``,
which this build no longer needs. The levels check failed because the
partition's sign-off report predates the ingress RTL change, although that
file is not part of the partition. The partition's sign-off, run again on
the present RTL after this run, ended SIGNOFF PASS (28 passed), so the
next top run reads a report that is newer than the RTL. The routing, DRC and LVS misses are the ECO round's
router markers, now at x = 218 to 251 um. The slew misses (131 pins at SS)
grew from the fifth build's 13, led by the enables of two clock gates that
``repair_timing`` cloned in ``u_command``, and two drivers exceed their
capacitance limit; no stage after placement repairs either. The misses of
this run replace the fifth build's in ``signoff/pending``.

The project's own checks on the sixth build's final database passed:
floorplan, scan and layers; SLVT 0.28% of 33,195 cells; the scan shift
through the 16 top chains (longest 1,374 cycles) with the broken chain
caught; and the four-state run (5 control outputs known after 32 reset
cycles). Flat timing and the rebudget were not run on the sixth build. The
routed top is shown in ``runs/vai_top_final.png``.

8 Diagnosis of the Sixth Build and the Seventh Build
====================================================

Three misses of the sixth build's sign-off were traced to their causes on
its own databases and reports before the seventh build.

Router markers. All 103 markers that the routing stage handed over lie
within 1.6 um of an M7 strap pair of the spine, where each rail takes a
stacked via from M2 to M7, and at y = 71 to 77 um, between the top logic and
the north partitions' pins; none lies elsewhere. The cells there fill 33 to
78% of the area in 5 by 3 um bins, no more than elsewhere in the spine. The
nets do: ``scripts/spine_cuts.tcl`` on the sixth build's placement gave::

   busiest cut    x 215.571 um, 905 nets, 184% of the half-track capacity
      x_um     nets      pct
     200.0      701      142
     210.0      834      170
     220.0      844      172
     240.0      789      160
     250.0      848      172
     260.0      775      158

so the markers stand in the cuts that carry 158 to 184% of half the M4 and
M6 tracks, at the stacks, which the router cannot move. The plan sets the
spine's height from that cut at no more than half of those tracks; the
settings held the cut figure of an earlier placement (490 nets). The global
router ran with no layer adjustment (GRT-0022, "Global adjustment: 0%"),
so its routes could fill every track of a gcell. On the sixth build's tree
database, global routing with the partition's adjustments (M2 0.5, M3 0.3,
M4 to M6 0.15) still had overflow after 12 of its extra iterations and was
stopped: the cut itself is short of tracks. The seventh build takes the
spine from the measured cut (``spine_cut_nets`` 940, the 905 nets plus 4%
for a new placement), which gives a spine of 51.84 um and a die of 461.592
by 156.600 um, and the partition's layer adjustments for global routing.
The bump model, generated from the power grid, now has 10 by 4 bump cells.

VSS drop. The sign-off's drop analysis feeds each partition's current into
its M6 pins at their centres (the current file shows it on the M6 segments
at x = 113.184 um in the west copies and 348.408 um in the east copies).
In the east copies a VSS strap stands 0.408 um from that centre; in the west
copies the nearest VSS straps stood 2.784 and 2.616 um away, and the M6
segments to them carried 1.66 and 1.87 mA::

   M6 110.4000 28.8630 -> M6 113.1840 28.8630   1.662e-03 A
   M6 113.1840 28.8630 -> M6 115.8000 28.8630   1.872e-03 A

The SW copy dropped 17.28 mV on VSS against 14.81 mV in the SE copy, under
a bump of its own. The top's grid now gives a column whose partitions'
centre lies more than 0.5 um from the middle of a pair a pair of its own
there (``flow/vai_top/pdn.tcl``): in the west column the VSS strap at
112.784 um and the VDD strap at 113.584 um, as in the east copies.

Slew and capacitance. The tree stage's setup repair cloned two clock gates
of ``u_command``, and their enables saw up to 802 ps of slew after the tree,
where 32 pins were over 320 ps (``cts_electrical.rpt``); at the end of the
routing stage 132 pins were over it, and two drivers over their capacitance
limits (``route_electrical.rpt``). The flow repaired slew and capacitance
only at placement. The
top's tree stage (``flow/vai_top/cts.tcl``) now runs the common stage and
then ``repair_design`` on global-route parasitics with the routing stage's
adjustments, 20% below the limits.

The ECO round's router. The sixth build's round changed 11 cells and 26
nets, yet its router's first iteration left 496 markers where the routing
stage had handed over 103. As a probe, the detailed router was run again on
the sixth build's routed database with no change at all (incremental
global route, then ``detailed_route -droute_end_iter 0``, four threads)::

   [INFO DRT-0199]   Number of violations = 431.
   Metal Spacing       87    245      1      0      7      0      0      0     13

so a second run of the router over a routed die adds some 330 markers of
M1 and M2 spacing in its first iteration, whatever the round changed, and
its later iterations must clear them. The round keeps its bound of four
iterations; whether they clear those markers depends on the spine's
crowding, which the seventh build addresses.

9 Seventh Build
===============

The seventh build ran from synthesis on 2026-12-24 on the same netlist
(synthesis gave the same 26,903 cells) and partition views, with the spine,
power grid and repair changes of section 8. The floorplan stage read::

   floorplan: die 461.592 x 156.600 um, spine 51.840 um (cells 18.05, cut 51.57), channel 8.856 um
   pdn: west partitions' M6 centre at 113.184 um, 2.384 um from the middle of a pair; centre pair at offset 112.784
   pdn: east partitions' M6 centre at 348.408 um lies 0.008 um from the middle of a pair

A first attempt at the centre pair as a grid of its own was refused by
pdngen (PDN-0182: an instance belongs to one grid), so the pair is a second
stripe of each column's grid. Placement met setup by +80.3 ps and +37.0 ps
on global routes (the sixth build: -19.9 ps), with no overflow. On the
placed spine the busiest cut carries 967 nets at x = 218.4 um, 102% of
the 945 half-tracks (section 8: 184%), and the cuts from x = 200 to 260 um
carry 77 to 94%.

The tree stage built a tree with a mean arrival of 381.5 ps at SS (455.6 ps
in the sixth build). Its hold repair stopped 5.6 ps short at SS and 11.0 ps
at FF on two shift paths from QN to SI in the reciprocal unit (RSZ-0064).
The common stage's supply check ends in ``global_connect``, after which
``repair_design`` in the same session stopped on EST-0104 ("inconsistent
parasitics state"), so the level's tree stage runs the design-rule repair
in a session of its own on the saved tree database::

   global route                 ss  setup WNS    -14.8 TNS      -59.5   hold WNS     -7.5 TNS       -7.5 ps
   design rules, global route         12 pins over a limit
   design rules, repaired              0 pins over a limit

The routing stage's global route had no overflow, with the layer
adjustments, at 20.0% of M2, 14.4% of M4 and 4.4% of M6. Its repair resized
8 cells and added 110 hold buffers, and the detailed router ended with no
marker after five iterations (2,442 s for the stage)::

   seventh build   7768   828   411     7     0
   extracted                ss  setup WNS     48.6 TNS        0.0   hold WNS     17.9 TNS        0.0 ps
   extracted                ff  setup WNS    269.1 TNS        0.0   hold WNS      5.1 TNS        0.0 ps
   router violations               0

A probe on the routed database with both scan modes gave the same worst
hold at FF, +5.1 ps in functional mode (``u_command/setup_data[130]_reg/D``)
and +9.1 ps in shift mode. The ECO round, which aimed at the level's hold
target of 6 ps, added three hold buffers and its router then read::

   ECO round, target 6 ps    340   340   340    15

It was stopped there, since it would have handed 15 markers to sign-off
for three buffers on paths that already held +5.1 ps. The top's round now
aims at 5 ps (``flow/vai_top/eco_settings.tcl``) and passed the routed
database unchanged. Four driver outputs were still 3 to 17 ps over the
320 ps slew limit at SS (``route_electrical.rpt``), all INVx2 cells that
drive a shared ``wr_data`` or ``setup_data`` net to the pins of all four
partitions, across the taller spine. The level's ECO stage
(``flow/vai_top/eco.tcl``) runs the common round and then, in a session of
its own on the round's extraction, gives each driver of a pin over a slew or
capacitance limit its SLVT twin, which has the same outline and pins, so no
wire changes::

   eco: u_command/_3350_ INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL for u_command/_3350_/Y
   eco: u_command/_3356_ INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL for u_command/_3356_/Y
   eco: u_vertex_router/_1608_ INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL for u_vertex_router/_1608_/Y
   eco: u_vertex_router/_1630_ INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL for u_vertex_router/_1630_/Y
   Vt swaps                        4 cells to SLVT, 0 pins left over a limit
   after swaps              setup WNS     48.6   hold WNS      5.1 ps (both modes, SS and FF)

9.1 Sign-off of the seventh build
---------------------------------

A first sign-off run on the seventh build before the Vt swaps (``signoff
run signoff/vai_top.toml -j 8``, not recorded) passed 22 checks. It failed
in electrical on those four pins (4 pins over at SS in both modes, worst
``u_vertex_router/_1630_/Y`` 0.3365 ns) and otherwise only on the sixth
build's rows in ``signoff/pending``: the routing, DRC, LVS and IR checks
found nothing under them. Setup was +48.6 ps and hold +5.1 ps; VDD dropped
2.06% (14.4 mV at the SE copy) and VSS 2.13% (14.9 mV at the SW copy,
17.3 mV before); the DRC deck ran on 151 of the die's 752 windows. The 'tool:'
rows were tried again with signoff 1.6d: a copy of the configuration with
``u_partition_*/scan_in*`` under ``[[inserted]]`` ports stopped with
"[[inserted]] ports: u_partition_*/scan_in* matches no port of the final
netlist", so both rows stay.

After the Vt swaps, the finish and the views, ``signoff run
signoff/vai_top.toml -j 8 --record`` (``build/signoff_runs/release_vai_top``,
1,651 s for its DRC) read::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  equiv        5 of 6 items passed
           fail macros: 16 of 1312 macro inputs differ from the synthesised netlist: u_partition_sw/scan_in[0], ...
   OPEN  rtl          4 of 6 items passed
           error registers: 23 of 5990 registers' next states are undecided, with differences elsewhere: ...
           fail macros: 16 of 1312 macro inputs differ from the RTL: u_partition_sw/scan_in[0], ...
   figures: synth_cells=26903 die_area_um2=72285 cell_area_um2=4821.8 wire_length_um=2.4957e+05
   power_mw=232.05 period_ns=1 setup_slack_ns=0.048637 hold_slack_ns=0.005134 timed_endpoints=26870
   SIGNOFF OPEN vai_top (not signed off): 27 passed; open: equiv, rtl

Setup is +48.6 ps at SS (``u_recip.g_step[10]`` to ``g_step[11]``) and hold
+5.1 ps at FF; the port clock skew is 22.2 ps at SS against 50 ps; VDD drops
2.056% (14.4 mV at the SE copy) and VSS 2.128% (14.9 mV at the SW copy),
both within 2.25%. The two open checks rest on the 'tool:' rows: the 16
partition scan inputs that the plan's chain order rewires after synthesis,
which ``[[inserted]]`` cannot name, and the rtl check's 23 undecided
registers, which it leaves undecided while those inputs differ (49 before
``[[retimed]]`` listed ``u_barycentric.u_mul.s1_sum``, whose bits 7:0
synthesis removes because the carry word's bits 7:0 are constant zero, as
Yosys's ``opt_dff`` reports on the multiplier alone). The DRC deck ran on
151 of the die's 752 windows, which it draws itself.

The project's own checks on the final database, run by hand in the order
of ``scripts/release.sh``: floorplan, scan and layers passed
(``scripts/check_floorplan.tcl``); SLVT is 0.03% (10 cells); the scan shift
through the 16 top chains (1,374 cycles each) passed with the broken chain
caught; the four-state run had the 5 control outputs known after 32 reset
cycles. ``scripts/flat_timing.sh final`` (754 s) read::

   func ss: flat worst setup 48.0 ps, hold 17.9 ps
   func ff: flat worst setup 280.3 ps, hold 5.1 ps
   shift ss: flat worst setup 4590.0 ps, hold 32.9 ps
   shift ff: flat worst setup 4780.3 ps, hold 9.1 ps
   FLAT PASS: no negative flat slack on internal paths in either mode at SS and FF

with no negative slack at any partition port. The rebudget from those tables
(``scripts/flat_timing.sh final rebudget``, ``runs/rebudget/rebudget.txt``)
ended REBUDGET FAIL: 12 hold budgets lie above the flat hold slack at
their ports, the largest gap at ``u_partition_nw/result_data`` (flat
32.1 ps against a budget of 60.1 ps), though every flat slack there is
positive. The partition's constraints stay as signed off. ``make signoff``
from an empty build folder was not run on this build; the top was built by
``make LEVEL=vai_top views`` from synthesis, with the tree stage's hash
written by hand once after a run whose database was complete but whose
parent session ended on a Tcl error (``return`` at the top level of the
hook), and the ECO stage's hash written by hand once more after a
comment of ``flow/vai_top/eco.tcl`` was corrected; every stage was run by
make, and each stage's input hash was recomputed against main.
``make handoff`` then ended HANDOFF PASS, with 11 files for each level in
``build/handoff``. The routed top is shown in ``runs/vai_top_final.png``.

9.2 Sign-off of the seventh build with the partition scan inputs held
---------------------------------------------------------------------

The two open checks rested on the 16 partition scan inputs, which the RTL
drives from top scan inputs and the stitched netlist from the lock-up
latches at the ends of the top segments. ``[[inserted]]`` takes no
instance pin under ``ports``, but its ``hold`` takes ``INSTANCE/PIN``. A
copy of the configuration with ``hold = { scan_en = 0,
"u_partition_*/scan_in*" = 0 }`` (``signoff run --only equiv,rtl``, 117 s)
passed both checks. The hold is sound for the functional comparison: the
partition's own equiv and rtl checks hold only its ``scan_en`` and prove
its outputs, registers and macro inputs equal with its scan inputs free,
so a partition scan input is not read while ``scan_en`` is low, and the
top's equiv check proves each partition's ``scan_en`` pin equal to the
top's ``scan_en``. The stitched wiring itself rests on the scan shift
simulation (``tests/scan/run.sh vai_top final``), as before.

With that entry in ``signoff/vai_top.toml`` and the three rows that it
answers taken out of ``signoff/pending``, ``signoff run
signoff/vai_top.toml -j 6 --record`` on the same seventh-build database
(``build/signoff_runs/release_vai_top``, 2,113 s, 2,103 s of it in DRC)
read::

   PASS  equiv        6 of 6 items passed, 31 s
           note: compared only with scan_en = 0, u_partition_*/scan_in* = 0
   PASS  rtl          7 of 7 items passed, 667 s
           note: compared only with scan_en = 0, u_partition_*/scan_in* = 0
           note: not a full proof: 20 of 19393 compare points rest on 20000
           random cycles (u_collect.tag_entry[103], u_collect.tag_entry[130],
           u_collect.tag_entry[157] and 17 more)
   PASS  drc          3 of 3 items passed, 2103 s
           note: the deck ran on 151 of the die's 752 windows; --seed draws others
   figures: synth_cells=26903 die_area_um2=72285 cell_area_um2=4821.8
   power_mw=232.05 period_ns=1 setup_slack_ns=0.048637 hold_slack_ns=0.005134
   SIGNOFF PASS vai_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other figure equals section 9.1's. The rtl check proved 5,965 of
5,985 registers' next states and all 292 outputs and 1,312 macro inputs;
the other 20 registers (the three named are ``u_collect.tag_entry`` bits)
rest on its random item, 0 differences in 64 runs of 20,000 cycles, and
are not proved.
