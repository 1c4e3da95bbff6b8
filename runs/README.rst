.. ----------------------------------------------------------------------------
.. README.rst : table of flow runs
.. ----------------------------------------------------------------------------

====
Runs
====

The following table lists the flow runs that decided something, latest
first. Slack is setup slack at SS with ideal clocks, 5% OCV and 30 ps
uncertainty. A dash is a figure that the stage does not give yet. Each run is
described in the record and section named in the last column.

.. list-table::
   :header-rows: 1

   * - Date
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 2026-12-26
     - vai_top
     - fifteenth build, flow of d30d961 (views with the derates, budget
       views on the ideal base, no capture stages): routing stage clean;
       flat timing REBUDGET PASS in all four instances, no negative
       slack; no sign-off run
     - +39.3 (extracted, budget views)
     - 0
     - +5.0 (FF, extracted)
     - 0
     - 0 router markers
     - 461.592 x 166.320 um
     - top_route.rst, 16.6
   * - 2026-12-26
     - vai_top
     - fourteenth build: views with the OCV derates folded in, budget
       views on checks at the ideal transition, a delay stage at each
       early capture register of a partition output; sign-off: SIGNOFF
       OPEN (die-area goal only); flat timing: no negative slack,
       REBUDGET FAIL on 24 output hold items (release 1.1's three cleared);
       capture stages taken out again
     - +52.5 (top sign-off)
     - 0
     - +6.3 (FF, top sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 461.592 x 166.320 um
     - top_route.rst, 16
   * - 2026-12-26
     - both
     - release 1.1 from an empty build folder, ``make signoff`` and
       ``make handoff``: 23 of 24 release steps (flat_timing failed:
       REBUDGET FAIL on three ports, no negative slack), partition SIGNOFF
       PASS, top SIGNOFF OPEN (die-area goal only), HANDOFF PASS; top
       netlist byte for byte the twelfth build's
     - +55.5 (top sign-off)
     - 0
     - +1.6 (FF, top sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 461.592 x 166.320 um
     - release_1.1.rst
   * - 2026-12-26
     - vai_top
     - thirteenth build, budget views holding the outputs at SS with a
       10 ps margin: routing stage extracted -46.4 ps setup at partition
       outputs and -10.6 ps hold at FF against those views; ECO reroute
       began with 299 markers, stopped; reverted
     - -46.4 (extracted, budget views)
     - -328.7
     - -10.6 (FF, budget views)
     - 0
     - 299 markers in the ECO round, stopped
     - 461.592 x 166.320 um
     - top_route.rst, 15
   * - 2026-12-26
     - vai_top
     - twelfth build against partition views with T = 250 ps on release
       1.0's partition, sign-off: SIGNOFF OPEN (die-area goal only); every
       partition input at most 190.9 ps; flat timing: REBUDGET FAIL on
       three ports, no negative slack
     - +55.5 (sign-off)
     - 0
     - +1.6 (FF, sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 461.592 x 166.320 um
     - top_route.rst, 14
   * - 2026-12-25
     - vai_top
     - outline trial C at 513.432 x 133.920 um, barycentric unit held to
       x 275 to 420 um in global placement: busiest cut 1,065 nets against
       801
     - -81.2 (global route)
     - -3,888.9
     - -
     - 0
     - -
     - 513.432 x 133.920 um
     - outline_trial.rst, 2
   * - 2026-12-25
     - vai_top
     - outline trial B, barycentric unit held to x 0 to 180 um: busiest
       cut 1,019 nets against 801
     - +15.8 (global route)
     - 0
     - -
     - 0
     - -
     - 513.432 x 133.920 um
     - outline_trial.rst, 2
   * - 2026-12-25
     - vai_top
     - outline trial A, partition pins in data-flow order, top placed
       freely: busiest cut 859 nets against 801; the outline stays
       release 1.0's
     - +52.2 (global route)
     - 0
     - -
     - 0
     - -
     - 513.432 x 133.920 um
     - outline_trial.rst, 2
   * - 2026-12-25
     - both
     - release 1.0 from an empty build folder, ``make signoff`` and
       ``make handoff``: 22 of 22 release steps, SIGNOFF PASS at both
       levels with the outline goals, drop summed per rail 2.734% and
       2.847%
     - +57.5 (sign-off)
     - 0
     - +8.4 (FF, sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 461.592 x 166.320 um
     - release_1.0.rst
   * - 2026-12-25
     - both
     - eleventh build from an empty build folder, ``make signoff``: 13 of
       13 release steps, every sign-off figure as before
     - +57.5 (sign-off)
     - 0
     - +8.4 (FF, sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 461.592 x 166.320 um
     - top_route.rst, 13.1
   * - 2026-12-25
     - vai_top
     - eleventh build, tree and routing repaired against the partition's
       budget views, sign-off: SIGNOFF PASS; flat timing passes, every
       partition port within its budget
     - +57.5 (sign-off)
     - 0
     - +8.4 (FF, sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 461.592 x 166.320 um
     - top_route.rst, 13
   * - 2026-12-25
     - vai_top
     - tenth build on the rebudgeted partition set, sign-off: SIGNOFF
       PASS; flat timing passes with no negative slack, 10 partition
       ports below their budget
     - +59.0 (sign-off)
     - 0
     - +8.7 (FF, sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 461.592 x 166.320 um
     - top_route.rst, 12
   * - 2026-12-25
     - vai_partition
     - fourth build on the rebudgeted set, port buffers on the scan
       inputs in the ECO round, sign-off: SIGNOFF PASS
     - +45.5 (sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 226.368 x 51.300 um
     - partition_route.rst, 6
   * - 2026-12-25
     - both
     - ninth build from an empty build folder, ``make signoff``: 13 of 13
       release steps, every sign-off figure as before
     - +60.2 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 461.592 x 166.320 um
     - top_route.rst, 11.2
   * - 2026-12-25
     - both
     - rebudget of the partition constraints from the ninth build's flat
       tables, bounds over SS and FF: REBUDGET PASS in all four instances
     - +48.0 (flat, func SS)
     - 0
     - +6.9 (flat, func FF)
     - \-
     - \-
     - \-
     - top_route.rst, 11.1
   * - 2026-12-24
     - vai_top
     - ninth build (spine 61.56 um from the eighth build's routed cut),
       top rebuilt by make, release steps and sign-off: SIGNOFF PASS
     - +60.2 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 461.592 x 166.320 um
     - top_route.rst, 11
   * - 2026-12-24
     - vai_top
     - eighth build (spine 55.62 um from the seventh build's placed cut),
       ``make signoff``: SIGNOFF PASS at both levels, 13 of 13 release
       steps
     - +54.1 (sign-off)
     - 0
     - +5.3 (FF, sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 461.592 x 160.380 um
     - top_route.rst, 10
   * - 2026-12-24
     - vai_top
     - seventh build, sign-off with the partition scan inputs held at 0 in
       the functional comparison: SIGNOFF PASS
     - +48.6 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - sign-off DRC passed
     - 461.592 x 156.600 um
     - top_route.rst, 9.2
   * - 2026-12-24
     - vai_top
     - seventh build (spine 51.84 um from the measured cut, layer
       adjustments, west centre straps, design-rule repair after the tree,
       Vt swaps in the ECO stage), sign-off: SIGNOFF OPEN (equiv, rtl)
     - +48.6 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 461.592 x 156.600 um
     - top_route.rst, 9.1
   * - 2026-12-24
     - vai_top
     - sixth build (ingress RTL change), routing bounded at six
       iterations, ECO round, finish, views, sign-off: SIGNOFF FAIL
     - +6.5 (sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - 0
     - 535 router markers (84 in the sign-off's routing check)
     - 461.592 x 131.760 um
     - top_route.rst, 7.1
   * - 2026-12-24
     - vai_top
     - fifth build, ECO round (router bounded at four iterations), finish,
       views and ``make signoff``: SIGNOFF FAIL
     - -26.9 (sign-off)
     - -227
     - +4.7 (FF, sign-off)
     - 0
     - 91 router markers, all in one spine window
     - 461.592 x 131.760 um
     - top_route.rst, 6.1
   * - 2026-12-24
     - vai_top
     - fifth build, routing (ECO round unfinished)
     - -27.6 (extracted)
     - -84.5
     - -2.4 (FF, extracted)
     - 0
     - 81 router violations after 10 iterations
     - 461.592 x 131.760 um
     - top_route.rst, 6
   * - 2026-12-24
     - vai_partition
     - rebuild from an empty build folder, sign-off
     - +2.5
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 226.368 x 51.300 um
     - partition_route.rst, 5
   * - 2026-12-23
     - vai_top
     - fourth build, detailed routing cut off by a machine stop
     - -38.8 (route-stage repair, global route)
     - -
     - +8.8 (FF, cts)
     - 0
     - 3,392 in the ninth iteration
     - 461.592 x 131.760 um
     - top_route.rst, 4
   * - 2026-12-23
     - vai_top
     - second build, detailed routing stopped
     - +19.1 (cts)
     - 0
     - +6.6 (FF, cts)
     - 0
     - 2,451 after 9 iterations
     - 461.592 x 129.600 um
     - top_route.rst, 2
   * - 2026-12-23
     - vai_partition
     - rebuild on the present flow, sign-off
     - +2.5
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 226.368 x 51.300 um
     - partition_route.rst, 4
   * - 2026-12-23
     - vai_top
     - sign-off, routing-stage database
     - +3.7
     - 0
     - -8.0 (FF)
     - 0
     - 2 router, 20,983 deck markers
     - 461.592 x 129.600 um
     - top_route.rst
   * - 2026-12-23
     - vai_partition
     - sign-off, third build
     - +2.5
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 226.368 x 51.300 um
     - partition_route.rst, 4
   * - 2026-12-23
     - vai_top
     - cts (placement estimate)
     - +16.4
     - 0
     - +1.5 (FF)
     - 0 (global route)
     - 10 after 13 passes, unfinished
     - 461.592 x 129.600 um
     - top_place.rst, 4 and 5
   * - 2026-12-23
     - vai_top
     - place, global-route estimate
     - +4.0, -30.2
     - -201.9 (GR)
     - -
     - 0
     - -
     - 461.592 x 129.600 um
     - top_place.rst, 3
   * - 2026-12-23
     - vai_top
     - place, run 5
     - +36.8, -5.0
     - -
     - -
     - 2,387
     - -
     - 461.592 x 129.600 um
     - top_place.rst, 1
   * - 2026-12-23
     - vai_partition
     - sign-off, second build
     - +35.6
     - 0
     - -1.8 (FF, 1 endpoint)
     - 0
     - 0
     - 11,613 um2 die
     - partition_route.rst, 3
   * - 2026-12-23
     - vai_partition
     - sign-off, first build
     - +39.8
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 11,613 um2 die
     - partition_route.rst, 1
   * - 2026-12-22
     - vai_partition
     - place, global-route estimate
     - +49.5, +11.2
     - 0
     - -
     - 0
     - -
     - 226.368 x 51.300 um, 54.50%
     - partition_place.rst, 2
   * - 2026-12-22
     - vai_top
     - global route
     - -
     - -
     - -
     - 32,634 total (GRT-0116)
     - -
     - 465.048 x 119.340 um
     - trial_netlist.rst, 3
   * - 2026-12-22
     - vai_partition
     - place
     - +52.1
     - 0
     - -
     - -
     - -
     - 231.552 x 52.920 um
     - trial_netlist.rst, 2
   * - 2026-12-22
     - vai_partition
     - global route (estimate)
     - +3.6
     - 0
     - -
     - not read
     - -
     - 231.552 x 52.920 um
     - trial_netlist.rst, 2
   * - 2026-12-22
     - vai_partition
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - 52.77% utilization
     - trial_netlist.rst, 2
   * - 2026-12-22
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 30,218 and 26,424 cells
     - trial_netlist.rst, 1
