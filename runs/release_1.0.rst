.. ----------------------------------------------------------------------------
.. release_1.0.rst : release 1.0 run of both levels
.. ----------------------------------------------------------------------------

===============
Release 1.0 Run
===============

1 Run
=====

Release 1.0 is commit ``13bd307``. Two stage inputs changed after the
eleventh build. The top's constraint files now leave the BUFx2 driving cell
out of the view session, as the partition's do, because the model counted
the driver into every input check and into the clock pin's arrival of the
top's views. ``scripts/flat_timing.tcl`` now also writes the worst internal
and boundary paths of each flat session. The release run therefore rebuilt
both levels from an empty build folder. It ran on a fresh clone of the
commit, with ``build/`` linked to a new empty folder and eight threads a
stage, and ``make ci`` ran beside it for its first 14 minutes::

   SIGNOFF_ARGS=--record make signoff     10,255 s (170.9 min), exit 0
   make handoff                           4 s, exit 0

The ``--record`` run wrote the same 14 figures of each level to
``runs/signoff.csv`` that it already held. After the run,
``scripts/port_clock.tcl`` (three corners), ``scripts/spine_cuts.tcl`` and
``scripts/layout_image.py`` were run on the release build by hand. Their
outputs are ``runs/port_clock.txt``, the spine cut of section 3 and
``runs/vai_top_final.png``, which came out byte for byte as the eleventh
build's picture. The files of ``runs/`` that this record names are those
of commit ``13bd307``; release 1.1 renewed the port clock, transition,
spine, flat path and per-instance files (Release 1.1 Run, section 1), and
its layout picture has a file of its own.

2 Verdicts
==========

Both sign-off runs end SIGNOFF PASS, and every one of the 22 release steps
passed. The verdict lines were::

   SIGNOFF PASS vai_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vai_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   release: 22 passed, 0 failed
   HANDOFF PASS: build/handoff

The lock check compared both levels with the locked limits (0 of 2 locked
files missing or changed), and the goals check passed the outline goals
(partition ``11613 (at most 11613)``, top ``76772 (at most 76773)``) with
the macro area and the bench cycle goals. The release steps, with the
seconds each took, are given below::

   step                     result    seconds  log
   flat_paths               PASS            0  build/release/flat_paths.log
   flat_timing              PASS         1240  build/release/flat_timing.log
   floorplan_vai_partition  PASS           15  build/release/floorplan_vai_partition.log
   floorplan_vai_top        PASS           49  build/release/floorplan_vai_top.log
   input_transitions        PASS           37  build/release/input_transitions.log
   ir_fed_east              PASS          273  build/release/ir_fed_east.log
   ir_fed_west              PASS          267  build/release/ir_fed_west.log
   ir_sum                   PASS            3  build/release/ir_sum.log
   latency                  PASS           14  build/release/latency.log
   partition_feed           PASS            4  build/release/partition_feed.log
   scan_vai_partition       PASS           81  build/release/scan_vai_partition.log
   scan_vai_top             PASS          218  build/release/scan_vai_top.log
   signoff_vai_partition    PASS          440  build/release/signoff_vai_partition.log
   signoff_vai_top          PASS         1671  build/release/signoff_vai_top.log
   slack_table              PASS            0  build/release/slack_table.log
   slack_table_selftest     PASS            1  build/release/slack_table_selftest.log
   spine_utilization        PASS           27  build/release/spine_utilization.log
   utilization              PASS            1  build/release/utilization.log
   vt_vai_partition         PASS            3  build/release/vt_vai_partition.log
   vt_vai_top               PASS            6  build/release/vt_vai_top.log
   xprop_vai_partition      PASS           11  build/release/xprop_vai_partition.log
   xprop_vai_top            PASS           51  build/release/xprop_vai_top.log

The final flat run gave::

   func ss: flat worst setup 54.5 ps, hold 23.5 ps
   func ss: top port paths, not judged (against the flat mean arrival): worst setup 61.6 ps, hold 58.8 ps
   func ss: 0 port slacks lower in the flat run than budgeted
   func ss: 0 port slacks negative
   func ff: flat worst setup 358.4 ps, hold 8.3 ps
   func ff: top port paths, not judged (against the flat mean arrival): worst setup 277.4 ps, hold 26.0 ps
   func ff: 0 port slacks lower in the flat run than budgeted
   func ff: 0 port slacks negative
   shift ss: flat worst setup 4810.7 ps, hold 31.0 ps
   shift ss: top port paths, not judged (against the flat mean arrival): worst setup 5487.4 ps, hold 64.8 ps
   shift ss: 0 port slacks lower in the flat run than budgeted
   shift ss: 0 port slacks negative
   shift ff: flat worst setup 4887.7 ps, hold 8.4 ps
   shift ff: top port paths, not judged (against the flat mean arrival): worst setup 5669.0 ps, hold 19.5 ps
   shift ff: 0 port slacks lower in the flat run than budgeted
   shift ff: 0 port slacks negative
   REBUDGET PASS: every flat port slack meets its budget in all four instances, func and shift at SS and FF, tables in build/flat_timing/final
   FLAT PASS: no negative flat slack on internal paths in either mode at SS and FF, tables in build/flat_timing/final

The drop summed over both levels (``runs/ir_sum.txt``) gave::

   rail  partition_fed at                                       top_at_pins at                 sum  limit  result
   VDD           0.576 release_vai_partition_fed_west:u_coef_store/place2374       2.159 u_partition_ne   2.734   3.00  PASS
     top at u_partition_sw  1.405
   VSS           0.729 release_vai_partition_fed_west:clkbuf_leaf_15_clk_regs       2.118 u_partition_sw   2.847   3.00  PASS
   IRSUM PASS: both rails within 3.0% summed over both levels, table in build/release/ir_sum.txt

The committed feed configurations of the partition matched the landings
that ``scripts/partition_feed.tcl`` read from the release database (430
landings a rail in the west copies and 410 in the east copies). Fed at
those points the partition's drop was 0.576% VDD and 0.729% VSS in the
west configuration and 0.556% and 0.710% in the east one, within its
0.75% share, where the third build's analysis at 210 points had given
0.863% VSS.

3 Against the Eleventh Build
============================

The release run's figures are compared with those of the partition's fourth
and the top's eleventh build in the following table.

================================= ============== ==============
Figure                            Eleventh build Release 1.0
================================= ============== ==============
Partition setup, SS               +45.5 ps       +45.5 ps
Partition hold, FF                +7.6 ps        +7.6 ps
Top setup, SS                     +57.5 ps       +57.5 ps
Top hold, FF                      +8.4 ps        +8.4 ps
Top port skew, SS                 22.9 ps        22.9 ps
Top clock slew, TT                27.5 ps        27.5 ps
Top drop, VDD and VSS             2.159%, 2.118% 2.159%, 2.118%
Partition drop, own pins          0.522%, 0.693% 0.522%, 0.693%
Summed drop, VDD and VSS          not run        2.734%, 2.847%
Power, partition and top          54.425, 231.70 54.425, 231.70
                                  mW             mW
Flat func SS setup, func FF hold  +54.5, +8.3 ps +54.5, +8.3 ps
Closest partition port to budget  2.2 ps         2.2 ps
Spine cut                         1,056 of 1,122 1,056 of 1,122
================================= ============== ==============

Of the 86 sign-off figures of each level only the simulation time differs.
The final netlists, the DEF and the SPEF files of both levels (apart from
the date line), the partition's views and budget views, and the four flat
tables are byte for byte those of the eleventh build. The top's six timing
views and clock files differ as intended, since they leave out the driving
cell now. The SS view's mean register arrival moved from 356.9 ps to
298.5 ps. Over its 367 input pins the larger of the rise and fall setup
checks grew by 16 to 37 ps and the larger hold check shrank by 13 to 41 ps.

4 Hand-off
==========

``make handoff`` wrote 11 files for each level and 17 for the constraint
set under ``build/handoff``. Their checksums, as the ``SHA256SUMS`` file of
each folder lists them, are given below. The SPEF and GDS files carry the
date of their run, so their checksums change with every rebuild.
``per_instance.txt`` is the committed table of the release commit, whose
rows the hand-off compares with the final flat tables. It was written from
the eleventh build's tables and differs from the one now in
``runs/rebudget`` only in its first line.

build/handoff/vai_partition::

   e4386bfa5f59ad7f0d771b16975c7cd00a3096f00128158d6cb31b2dfda4efd6  vai_partition.gds
   065cdb792630c42ede6b1557b7e36a0b33b82711673c4beb6acd0042b57fb3a2  vai_partition.lef
   228b9272bab326fcdc8b6ec7bc942b7dccbf5ef3cbd74c3f7af0d2f5688fdc0d  vai_partition.v
   28b68e80ff339ad2aa1e682d0928f81dff26ede023213dbb99a19d4a74fcff50  vai_partition_FF.lib
   cfca7f130e8d1d5037f684f9bc721dd4d18f4bea851bd0df30b4cb8503b960c7  vai_partition_SS.lib
   4184560fe9afdd2430da8023154cd24f23a2703c14b609a7172cb7a961d4b9d1  vai_partition_TT.lib
   4c3222d7b31a51840a37fc2204753511469fab4dbc82a1febca15ecd46153fed  vai_partition_ff.spef
   060d3a62e25ca2530a34991ba0dae4408366ccadb02c82c8ffde764da9700631  vai_partition_func.sdc
   1972f09597072362a01daea03385564d204b5299dd2b893f69f4772991e34aa8  vai_partition_shift.sdc
   4054e8d63f993d29d61f7b7cd146a22751b89ec7110d1ec107cc5c942ca0909a  vai_partition_ss.spef
   77f7ed563861b389736e20945e5b77ba4a46e484d7837d8d81c41b81e5d1849e  vai_partition_tt.spef

build/handoff/vai_top::

   9bbd80149a08390df755ff644b569b014a064d5695b248ae8a354723efe66a47  vai_top.gds
   1b5729f303fc7294f365db7fcaf5c690bee3b553a3b8c8736302a0be69030a48  vai_top.lef
   c402dc18c7cc6b22bc4d4624492728e2582472e82952bfe2bd90fec7158a50a9  vai_top.v
   d77acd0614bf60b870c5d1dea6b980c6d2423805b94cfaa416b710d5e578840b  vai_top_FF.lib
   15d3b351ae11d13a2ed3935ed2031ee76a27b73c7d2fb64d2d128fb9757978d2  vai_top_SS.lib
   924ed4068ca359004bfd3eb0fe66c432dd2afa912bf7082b03fc02b44b35f350  vai_top_TT.lib
   9e1a0cc03058d391025784b4d83a6e53282a1d483726bbc7c3d78d7b3853ee73  vai_top_ff.spef
   6607007b2ed0cc5fd64e4e31cba93fb27ff0c734630bd0805834c539796ae8ec  vai_top_func.sdc
   f1c243812e75742b11794b76a84dfc33d627651a68d178a76edd1726fe241e64  vai_top_shift.sdc
   4549eb07fa9df98103e2d8b7e82dfb4aa5ff917c8de0a195b8230724edc27607  vai_top_ss.spef
   98f629bce725bc045da7afe64d420c6affafa1f211a2b2766a83f13d87373f2a  vai_top_tt.spef

build/handoff/budget::

   04eed1030b113c4c470811d40f923b830e6fb67ecc4e1e9cf2df3d7042577b37  before_vai_partition.budget.toml
   586532e5fe27d5eed7220fe5023567f435064f0478c323784d5ac6e45e42e96e  before_vai_partition_func.sdc
   38af140fd0cf8ae613d60240a290804bb71de08d5f6a99059b5f7547127272da  before_vai_partition_shift.sdc
   c94a523e00c0444440c4b4cb71ca85a6c1b95bfa189051a5b565acaf641ae02c  budget_offsets.txt
   ad90a1acb2d48fed210d056bfc5937d076d07aea09e73347c6dd01d82021d448  budget_vai_partition_FF.lib
   7e6391a33d3e0e7eb17e94036348c703d4a1657542a9c478626e2a2342d9de2c  budget_vai_partition_SS.lib
   13bf98f874e100ed7571d24a8f717cdb024a83805e906daa351ec35e5c4765b1  flat_func_ff.txt
   f225edb81861508a1e92719e4c173944511b5b3c762677c7beaeffa3354f5be6  flat_func_ss.txt
   b81c8f159ec5a85e6c696dd04cd4f48e03126fa8ddf96dba9a4d63f348bb13c8  flat_shift_ff.txt
   a62f53a616060131e2a6358e956366ff53ca2b568e109187655982e6011de859  flat_shift_ss.txt
   d4d937928849362a93ce3e42d8e856a8aad8ad2f435c8edc4fbeefe93b1e84b5  paths_func_ff.rpt
   93fbc4d65b403734ac4be5e2d48a8f1687e24ecaa6ce2c217c3601a7aec04ec2  paths_func_ss.rpt
   3ed4635cc5ce0714f658b2c4416fe14f80a7903516479827c4d6fe934e1d2483  paths_shift_ff.rpt
   cb576eb5dfe79f71a06226322641c93ccf4d845872f0e53ce56bd73c80d01e77  paths_shift_ss.rpt
   10903dd7521428d58ed971523bc9d04668fb467bf60215cfaf080daf18ea28ce  per_instance.txt
   3ca841091a1fbee3f877ed757088855702797c7bbf1f4fe276e796cddb27a8d7  rebudget.txt
   e408ea0242ccf526fa82472b5f60d412fb78b55e1d59547de2cbda252c2363d5  vai_partition.budget.toml

5 Not Checked
=============

Nothing failed. The following was not checked or was checked only by hand.

- The ``cmp`` of the feed configurations was seen to fail once, by hand, on
  a copy with one coordinate changed. It has no committed self-test.
- ``scripts/flat_paths.py`` and ``scripts/port_clock.tcl`` were seen to
  fail on missing or broken inputs by hand only. The self-test of
  ``scripts/slack_table.py`` needs a build's flat tables, so it runs in the
  release and not in ``make ci``.
- The top's new timing views were not read by any consumer of the block.
- 33 partition input pins see more than the kit's 320 ps maximum
  transition at SS (``runs/partition_input_transitions.txt``), which no
  sign-off check judges, because the partition's views carry no maximum
  transition.
