.. ----------------------------------------------------------------------------
.. rtl_freeze.rst : RTL freeze of both levels
.. ----------------------------------------------------------------------------

==========
RTL Freeze
==========

The RTL of both levels is frozen at commit ``81fe115``, the last commit that
changed ``rtl/``. The full passes of both levels since then called for no
RTL change: their misses lie in synthesis, the flow and the sign-off
configuration, as ``signoff/pending`` gives them. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

1 Outlines
==========

The outlines below are fixed with the RTL. Each figure names the run that
gave it.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
     - Run
   * - Partition outline
     - 53% utilization after the floorplan stage
     - 226.368 um by 51.300 um, 52.98% after the floorplan stage
     - ``scripts/utilization.tcl`` (CI)
   * - Partition die area
     - Reported
     - 11,612.68 um\ :sup:`2` (``die_area_um2``)
     - Partition sign-off, ``runs/partition_route.rst``, section 4
   * - Top outline
     - Two partitions wide and two high, with the channel and spine
     - 461.592 um by 129.600 um at freeze; 461.592 um by 131.760 um from
       the fourth build on, whose port bands at the north and south die
       edges moved the partitions 1.08 um in; 461.592 um by 156.600 um
       in the seventh build, whose spine of 51.84 um is set from the
       measured busiest cut (a floorplan change, with the RTL unchanged);
       461.592 um by 160.380 um in the eighth build (spine 55.62 um);
       461.592 um by 166.320 um from the ninth build on (spine 61.56 um)
     - Top floorplan stage, ``runs/top_place.rst``; ``runs/top_route.rst``,
       sections 4, 9 and 10
   * - Top die area
     - Reported
     - 59,822.32 um\ :sup:`2` (``die_area_um2``, first build);
       60,819.36 um\ :sup:`2` (fifth build); 72,285.31 um\ :sup:`2`
       (seventh build); 74,030.12 um\ :sup:`2` (eighth build);
       76,771.98 um\ :sup:`2` (ninth build)
     - Top sign-off runs, ``runs/top_route.rst``, sections 1, 6.1, 9.1,
       10 and 11
   * - Channel
     - At most 10 um
     - 8.856 um
     - Top floorplan stage
   * - Spine cut
     - Busiest cut at most half the M4 and M6 tracks
     - Not met: 841 nets against 492 half-tracks at a spine of 27.0 um at
       freeze; 967 against 945 (102%) at 51.84 um in the seventh build;
       962 against 1,014 (95%) at placement and 1,075 (106%) on the final
       database at 55.62 um in the eighth build; met in the ninth build,
       1,079 against 1,122 (96%) on its final database at 61.56 um
     - ``scripts/spine_cuts.tcl``, ``runs/top_place.rst``, section 3;
       ``runs/top_route.rst``, sections 9, 10 and 11

2 State at Freeze
=================

At the frozen RTL the top-level testbench passes with ``pixel_cycles`` 16 and
``vertex_cycles`` 32, line and branch coverage is 100% at both levels, and the
mutant bars are met (top 28 of 30 and 19 of 20, partition 30 of 30 and 19 of
20), all in the CI sign-off runs. The latency check gives 11 cycles against
15.

3 Changes after Freeze
======================

Each change below names the report that called for it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``0b48831``
     - Each skid register of the ingress unit loads on every edge while it
       is empty, in place of an edge that accepts while the main register
       stays occupied. The outputs are unchanged: ``tests/formal/run.sh``
       proves the unit against the frozen form in CI.
     - The fifth top build's worst setup path after extraction, -27.6 ps at
       SS, ran from the primitive-port register through the command unit's
       take to the vertex skid registers' enable, an 81-load net along the
       port band (``runs/top_route.rst``, section 6)
