.. ----------------------------------------------------------------------------
.. partition_route.rst : partition clock tree, routing, GDS and sign-off
.. ----------------------------------------------------------------------------

==========================================
Partition Clock Tree, Routing and Sign-off
==========================================

These runs took ``vai_partition`` from placement through scan stitching,
clock tree, routing, fill and GDS, and then through a full ``signoff run``,
on 2026-12-23. The first run used the stages of commit ``8e87039``. The
second run changed the SRAM power grid and the hold repair and was built
from an empty stage history. The third build, from synthesis with the flow
of commit ``87456da`` and the ECO fixes up to ``002e21e``, is the one that
was signed off.

1 First routed run
==================

The stage reports gave the following figures. Slack after routing is from
parasitics extracted with the kit's rules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - stitch
     - 4 chains of 1004, 1004, 1004 and 1003 flip-flops, 4,748.5 um of
       scan wire. The shift simulation passes, and fails with chain 0 broken
   * - cts
     - Setup +22.2 ps at SS, hold +19.8 ps at SS and +6.1 ps at FF, 2,359
       hold cells, 32,938 cells, SLVT 0.23%
   * - route
     - 7,769 router violations down to 0 in 5 iterations, 0 antenna
       violations. Setup +39.8 ps at SS, hold +2.5 ps at FF
   * - finish
     - 154,124 fill cells. The GDS read back holds 189,238 instances of
       110 cells, and only the two SRAM models are empty cells
   * - views
     - SS, FF and TT Liberty from the routed database, each with its
       corner's parasitics. The abstract uses M1 to M6 only

The first clock tree hung all four banks on one leaf net. Each bank clock
pin is 25 fF, so the pin slew reached 269 ps, and hold repair then added
5,706 buffers. Each SRAM now has a BUFx6f of its own beside its pins, fed
two tree levels above the leaf net nearest to it. The banks are then
clocked about 84 ps ahead of the register mean at SS, which their inputs'
500 ps of setup slack allow.

The full sign-off run (``signoff run signoff/vai_partition.toml``) ended::

   SIGNOFF FAIL vai_partition (not signed off): 27 passed; failed: ir, record

with setup slack 39.75 ps, hold slack 2.45 ps, 54.4 mW, clock latency
290.5 ps, clock skew 60.0 ps, clock slew 57.7 ps and port skew 12.9 ps. DRC,
LVS, routing, timing, clocks, equivalence and gate simulation passed. Its
drop items read::

   drop/VDD: 1.2383 % (at most 0.75), 8.67 mV at u_coef_store/g_buffer[1].u_ram.u_macro
   drop/VSS: 1.049 %, 7.34 mV

The record check failed because no row had been recorded yet.

2 Static drop at the coefficient buffers
========================================

The voltage map showed the drop local to the three coefficient buffers,
each drawing about 7.0 mW in the sign-off power run. A 64x64 register file
has 19 M4 stripes for each supply, and the core's M5 straps at a 5.4 um
pitch cross its 8.36 um width once or twice, so its current entered through
18 V4 cuts on VDD. At 11.8 ohm a cut this alone accounts for about 6 mV. The
SRAM grid now adds its own M5 straps at a 1.08 um pitch over every SRAM and
its keep-out, joined to the core's M6 straps. On the power-grid database
this raised the V4 cuts on VDD over that buffer from 18 to 126, and the
V5 cuts from 5 to 35.

Hold repair had stopped 5.5 ps short of its 8 ps margin at FF. The flow
released ``scan_en`` during repair so that shift paths from QN to SI were
seen, which also exposed the enable's own paths to the SE pins. Those are
constant in both sign-off modes, and their misses of up to 46 ps stopped
the repair (RSZ-0064). Hold is now repaired twice, with ``scan_en`` held
low and then high.

3 Second build
==============

The second build ran every stage again from synthesis with the SRAM straps
and the new hold repair (flow of commit ``61cd9ed``). The routing stage
reported::

   repaired                 ff  setup WNS    176.2 TNS        0.0   hold WNS      2.2 TNS        0.0 ps
   extracted                ss  setup WNS     39.9 TNS        0.0   hold WNS     20.1 TNS        0.0 ps
   extracted                ff  setup WNS    175.8 TNS        0.0   hold WNS     -1.8 TNS       -1.8 ps
   router violations               0
   antenna violations              0

The full sign-off run with ``--record`` ended::

   SIGNOFF FAIL vai_partition (not signed off): 27 passed; failed: slack

Static drop now passes at 0.75%. Setup slack is 35.6 ps and power
54.4 mW. The one miss is hold at FF::

   fail hold/func/FF: -0.001804 ns (at least 0), u_setup/g_subtract[0].u_subtract.a[10]_reg/QN
     to u_setup/g_subtract[0].u_subtract.large_frame[13]_reg/D; 1 of 8654 endpoints miss

The extracted wires took about 4 ps of hold from what the global-route
estimate showed when hold was repaired. The ECO stage was then run on the
routed database in a scratch copy with the commit-``7bbf9e1`` scripts. It
found 85 hold endpoints, added 72 hold buffers and reached +6.6 ps at FF
and +40.3 ps of setup at SS. Its router first stopped on a scan-enable pin
without an access point (DRT-1231) and ran again once that net's wires were
removed, but it ended with 242 spacing violations between rerouted clock
nets and the M2 supply rails. That database was not used. The partition
views and GDS that the top uses are those of the routing stage, and the
hold miss stands in ``signoff/pending``.

On the final netlist of the second build, ``tests/xprop/run.sh`` gave::

   XPROP PASS: 4 control outputs known after 32 reset cycles

and ``tests/scan/run.sh vai_partition final`` gave::

   FIGURE chains 4 longest 1004 cycles 1260
   SCAN PASS: vai_partition final, 4 chains shift, and the broken chain 0 is caught

4 Third build and sign-off
==========================

Sign-off reads every via at the kit's per-cut resistance (17.2 ohm on V1 to
V3), while the flow had extracted with the technology LEF's zero. That was
most of the 4.3 ps between the second build's +2.5 ps of FF hold in the flow
and -1.8 ps at sign-off. The flow now sets the same cut resistances before
extraction. The tree and global-route hold margin went from 8 to 14 ps, and
the ECO round repairs every hold endpoint under 8 ps on the extracted
parasitics.

The ECO round of the second build had lost clock wires, because a resized
register's nets were all rerouted, its clock net among them. The round now
keeps the clock nets and tree buffers from every repair and the clock sinks
from setup repair, and it stops if a clock net changes. Its first router run
stopped on a pin without an access point (DRT-1231) on a net the round had
not touched, and the pin was then looked up without its escaped brackets, so
the retry had no net to reroute. The partition's round now routes every
signal net again from the guides (flow/vai_partition/eco_settings.tcl), and
the lookup is fixed for the top.

The stage summaries of the third build read::

   route     extracted  ss  setup WNS     -2.3 TNS       -3.2   hold WNS     24.7 TNS        0.0 ps
   route     extracted  ff  setup WNS    153.5 TNS        0.0   hold WNS      1.9 TNS        0.0 ps
   eco       changed        18 cells       36 nets
   eco       after round ss  setup WNS      5.4 TNS        0.0   hold WNS     29.7 TNS        0.0 ps
   eco       after round ff  setup WNS    155.8 TNS        0.0   hold WNS      8.7 TNS        0.0 ps
   eco       router violations 0, antenna violations 0

The ECO round resized five cells for setup (four to SLVT) and added 13 hold
buffers. The full sign-off run (``signoff run signoff/vai_partition.toml
-j 6 --record``, output ``build/signoff_runs/part_s5``) ended::

   SIGNOFF PASS vai_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the second and third builds at sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second build
     - Third build
   * - Setup slack, SS
     - +35.6 ps
     - +2.5 ps (wr_data[117] to its port register)
   * - Hold slack, FF
     - -1.8 ps
     - +8.7 ps
   * - Placed cells
     - 33,072
     - 33,923
   * - Utilization
     - 58.26%
     - 59.00%
   * - Power (TT)
     - 54.4 mW
     - 54.5 mW
   * - Static drop, VDD and VSS
     - below 0.75%
     - 0.548% and 0.704%
   * - Port skew, SS
     - not read
     - 12.3 ps
   * - Clock pin slew, TT
     - not read
     - 52.3 ps

The higher hold margin cost setup on the input paths from ``wr_data``, whose
port registers are clocked some 37 ps ahead of the mean at SS and took two
hold buffers each. Those paths bind at +2.5 ps.

The drop figures use the sign-off default, with each rail fed over its 30
M6 pin straps. A run with the rails fed instead at 210 points on those
straps, one under each M7 strap of the top, passed VDD and failed VSS
(``signoff run --only ir`` on a configuration outside the repository,
output ``build/signoff_runs/part_ir_m7feed2``)::

   fail drop/VSS: 0.86314 % (at most 0.75), 6.04 mV at clkbuf_leaf_14_clk_regs (110.916, 29.43)

That feed is closer to what the top gives the partition, and it is listed as
open in the README.

On the final netlist, ``tests/scan/run.sh vai_partition final`` and
``tests/xprop/run.sh vai_partition build/vai_partition/final.v`` gave::

   FIGURE chains 4 longest 1004 cycles 1260
   SCAN PASS: vai_partition final, 4 chains shift, and the broken chain 0 is caught
   XPROP PASS: 4 control outputs known after 32 reset cycles

``scripts/check_floorplan.tcl`` and ``scripts/vt_share.tcl`` with
``STAGE=final`` gave::

   PASS  layers             signals to M6, supplies to M6, views to M6; 33007 special shapes, 34272 routed nets
   CHECK PASS vai_partition
   VT PASS: SLVT 0.58% of cells, limit 35%

The routed partition is shown in ``runs/vai_partition_final.png``.

The partition was rebuilt from its clock tree with the flow of commit
``72ae90e``, whose routing, clock tree and ECO changes are meant for the top
and leave the partition's settings as they were. Its routing and ECO
summaries gave the same figures, its timing views (LEF and Liberty of the
three corners) are byte for byte those of this build, and the views now
also hold the mean register clock arrival after the clock pin (147.2 ps
FF, 226.7 ps SS, 175.5 ps TT). The full sign-off run (``-j 6 --record``)
ended::

   SIGNOFF PASS vai_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

5 Rebuild From an Empty Build Folder
====================================

On 2026-12-24 the partition was rebuilt from synthesis into an empty build
folder on a new machine, with the flow of commit ``522c938``
(``make LEVEL=vai_partition views``). The stages took 66 minutes, 30 of them
in routing and 27 in the ECO round, which routes every signal net again. The
router ended with 0 violations in both. The full sign-off run
(``signoff run signoff/vai_partition.toml -j 4 --record``, output
``build/signoff_runs/release_vai_partition``) ended::

   SIGNOFF PASS vai_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures are those of the third build to the last digit (setup
2.459 ps, hold 8.728 ps, 54.517 mW, 17,454 timed endpoints), so
``runs/signoff.csv`` did not change. Static drop is 0.548% on VDD and
0.704% on VSS with the pins as sources. The mutant check now runs the
partition port bench as well, and catches 30 of 30 mutants and 20 of 20 in
control. The project's own checks on the final database passed::

   CHECK PASS vai_partition
   VT PASS: SLVT 0.58% of cells, limit 35%
   SCAN PASS: vai_partition final, 4 chains shift, and the broken chain 0 is caught
   XPROP PASS: 4 control outputs known after 32 reset cycles

6 Fourth Build: the Rebudgeted Constraint Set
=============================================

On 2026-12-25 the partition was rebuilt from synthesis into an empty build
folder with the rebudgeted constraint set (``runs/top_route.rst``, section
11.1), by ``make signoff`` on a fresh clone. The set relaxes every port's
-max by 100 to 500 ps and asks for more hold at the four outputs whose top
side is short.

The first sign-off run on it failed one check::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3]

The RTL leaves the scan inputs open, so placement gave them no port
buffer, and the stitched chains joined each port straight to its first
scan flop. Under the first set, whose -min of 0 ps asked for hold buffers
on those paths, a hold buffer had stood in for the port buffer. Under the
new set (-min 481 ps on ``scan_in``) none was needed. The ECO round now
puts a port buffer on every input that reaches logic with none
(``flow/eco.tcl``), which here are the four scan inputs and ``scan_en``;
it first stopped on ODB-0370, since ``scan_en`` reaches scan flops that the
round keeps as clock sinks, and such a flop is now released for the
reconnection. The round then read::

   routed                   ss  setup WNS     44.7 TNS        0.0   hold WNS     22.3 TNS        0.0 ps
   routed                   ff  setup WNS    328.3 TNS        0.0   hold WNS      7.3 TNS        0.0 ps
   unbuffered inputs               5
   changed                        10 cells       20 nets
   after round              ss  setup WNS     45.5 TNS        0.0   hold WNS     21.1 TNS        0.0 ps
   after round              ff  setup WNS    315.2 TNS        0.0   hold WNS      7.6 TNS        0.0 ps
   router violations               0

The full sign-off run (``signoff run signoff/vai_partition.toml -j 6
--record``, output ``build/signoff_runs/release_vai_partition``) ended::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=54.425 period_ns=1 setup_slack_ns=0.045526 hold_slack_ns=0.007598
   SIGNOFF PASS vai_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The following table compares the third build, under the first set, with
this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third build
     - Fourth build
   * - Setup slack, SS
     - +2.5 ps (``wr_data[117]`` to its port register)
     - +45.5 ps (``u_pixel_sequencer/lane_i[10]`` to a lane product)
   * - Hold slack, FF
     - +8.7 ps
     - +7.6 ps
   * - Output hold, FF
     - not read
     - +21.6 ps (``setup_done_slot[1]``)
   * - Power (TT)
     - 54.517 mW
     - 54.425 mW
   * - Static drop, VDD and VSS
     - 0.548% and 0.704%
     - 0.522% and 0.693%
   * - Port skew, SS
     - 12.3 ps
     - 13.0 ps
   * - Clock pin slew, TT
     - 52.3 ps
     - 52.5 ps

Mutants: 30 of 30 caught, and 20 of 20 in control. The lock check had
nothing to compare in the clone's location.
