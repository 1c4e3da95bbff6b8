.. ----------------------------------------------------------------------------
.. release_1.1.rst : release 1.1 run of both levels
.. ----------------------------------------------------------------------------

===============
Release 1.1 Run
===============

1 Run
=====

Release 1.1 is commit ``76731a3``. Against release 1.0 (``13bd307``) its
partition views take each data input's setup check at T = 250 ps and its
hold check at an ideal transition, with T as each data input's maximum
transition, the budget views lose their 40 ps setup allowance, the top's
router is bounded at iteration 9 and its ECO round's hold target is 0 ps,
and the limits ask for a top of at most 69,000 um2. The RTL, the
testbench, the outline and the rebudgeted constraint set are release
1.0's.

The run used a fresh clone with ``build/`` linked to a new empty folder and
eight threads a stage::

   SIGNOFF_ARGS=--record make signoff     9,386 s (156.4 min), exit 2
   make handoff                           4 s, exit 0

``make signoff`` exits 2 because one release step, ``flat_timing``, failed
(section 2). The clone did not stay on one commit for the whole run, and
the following says where it moved:

- The run started on commit ``3a15798``, whose budget views also held the
  partition outputs and carried a 10 ps margin. While it built the
  partition, the thirteenth build tried that change on the top and
  missed with it (``runs/top_route.rst``, section 15), so the change was
  reverted (``df62039``) and the clone was moved to that commit before
  its partition budget stage began. The two commits differ only in
  ``scripts/budget_views.py`` and its self-test. That script is an input
  of the partition's budget stage alone, which the run had not reached,
  and the budget views that the run wrote offset the 324 input pins
  only, as ``df62039`` does.
- The clone was then moved to ``76731a3``, which adds only the committed
  per-instance table (``runs/rebudget/per_instance.txt``) that ``make
  handoff`` compares with the final flat tables. No stage or release step
  reads that file.

The files of the build are therefore those that ``76731a3`` gives, and
every stage ran from an empty folder. The top's final netlist is byte for
byte the twelfth build's (``runs/top_route.rst``, section 14), and its
routing stage summary line for line. The partition's netlist is release
1.0's, byte for byte.

After the run, ``scripts/port_clock.tcl`` (three corners) and
``scripts/layout_image.py`` were run on the release build by hand. Their
outputs are ``runs/port_clock.txt`` and ``runs/release_1.1_vai_top_final.png``.
The release steps wrote ``runs/rebudget/per_instance.txt``,
``runs/flat_paths.txt``, ``runs/partition_input_transitions.txt``,
``runs/spine_utilization.txt`` and ``runs/ir_sum.txt``, which were copied
from ``build/release``. The ``--record`` run wrote the top's new setup and
hold slack, cell area, power and wire length to ``runs/signoff.csv``.

2 Verdicts
==========

The partition ends SIGNOFF PASS. The top ends SIGNOFF OPEN with one check
open, ``goals``, on the die-area goal that ``signoff/pending`` lists. Of
the 24 release steps 23 passed; ``flat_timing`` failed. The verdict lines
were::

   SIGNOFF PASS vai_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vai_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
     fail die_area_um2: 76772 (at most 69000) [open: ...]
   release: 23 passed, 1 failed
   HANDOFF PASS: build/handoff

The release steps, with the seconds each took, are given below::

   step                       result    seconds
   flat_paths                 PASS            1
   flat_timing                FAIL         1152
   floorplan_vai_partition    PASS           12
   floorplan_vai_top          PASS           40
   input_transitions          PASS           25
   input_transitions_selftest PASS           23
   ir_fed_east                PASS          282
   ir_fed_west                PASS          250
   ir_sum                     PASS            4
   latency                    PASS            9
   partition_feed             PASS            3
   scan_vai_partition         PASS           76
   scan_vai_top               PASS          195
   signoff_vai_partition      PASS          379
   signoff_vai_top            PASS         1474
   slack_table                PASS            0
   slack_table_selftest       PASS            1
   spine_cuts                 PASS            9
   spine_utilization          PASS           18
   utilization                PASS            0
   vt_vai_partition           PASS            2
   vt_vai_top                 PASS            6
   xprop_vai_partition        PASS            7
   xprop_vai_top              PASS           34

The step ``signoff_vai_top`` counts the sign-off command's exit status,
which was 0 with SIGNOFF OPEN; the verdict itself is the OPEN above. Both floorplan checks end
``CHECK PASS ... with 1 items open on the pending list``, the top-outline
item. The final flat run gave::

   func ss: flat worst setup 54.4 ps, hold 15.3 ps
   func ss: 1 port slacks lower in the flat run than budgeted
   func ff: flat worst setup 375.8 ps, hold 6.8 ps
   func ff: 2 port slacks lower in the flat run than budgeted
   shift ss: flat worst setup 4808.8 ps, hold 31.3 ps
   shift ff: flat worst setup 4886.2 ps, hold 6.8 ps
   (0 port slacks negative and, in shift, 0 lower than budgeted)
   REBUDGET FAIL: 3 flat port slacks below their budget, tables in build/flat_timing/final
   FLAT FAIL: flat port slack below the partition budget, tables in build/flat_timing/final

The three ports (``runs/rebudget/per_instance.txt``) are the output
``setup_done_slot`` of ``u_partition_nw``, setup at SS 617.5 ps against a
budget of 626.1 ps, and the input ``weight_valid`` of ``u_partition_se``
and ``u_partition_ne``, hold at FF 50.9 and 49.4 ps against 51.4 ps. Every
flat slack is positive; what fails is the top's side of these three paths
against the rebudgeted constraint set. The budget views hold only the
partition's inputs, and at the two inputs the top's own timing against the
views read 6.4 ps more hold than flat timing (``runs/top_route.rst``,
sections 15.1 and 15.3).

The partition input transitions at SS are at most 190.9 ps
(``u_partition_ne/wr_attr[0]``), none of the 1,300 pins above 200 ps, and
the bar's own run at 1 ps failed, as it must. The drop summed over both
levels (``runs/ir_sum.txt``) is 2.734% on VDD and 2.847% on VSS, as in
release 1.0, and the committed feed configurations matched the landings of
the release database.

3 Against Release 1.0
=====================

========================================= ======================= =======================
Figure                                    Release 1.0             Release 1.1
========================================= ======================= =======================
Outline, aspect ratio                     461.592 x 166.320 um,   same
                                          2.78 to 1
Die area, top (goal)                      76,772.0 um2            76,772.0 um2 (at most
                                          (at most 76,773, pass)  69,000, open)
Partition                                 226.368 x 51.300 um,    same
                                          11,612.7 um2
Spine height, logic fill                  61.56 um, 17.0%         61.56 um, 17.2%
Busiest spine cut (55% bound: 1,234)      1,056 nets, 47.0%       1,085 nets, 48.3%
Partition setup SS, hold FF               +45.5, +7.6 ps          +45.5, +7.6 ps
Top setup SS, hold FF                     +57.5, +8.4 ps          +55.5, +1.6 ps
Top port skew SS, clock slew TT           22.9, 27.5 ps           34.1, 33.4 ps
Flat worst setup SS, hold FF (func)       +54.5, +8.3 ps          +54.4, +6.8 ps
Flat verdicts                             REBUDGET PASS,          REBUDGET FAIL (3 ports),
                                          FLAT PASS               FLAT FAIL
Closest port to budget                    +2.2 ps (hold,          -8.6 ps (setup,
                                          weight_data,            setup_done_slot,
                                          u_partition_se)         u_partition_nw)
Summed drop VDD, VSS                      2.734%, 2.847%          2.734%, 2.847%
Partition inputs at SS, worst             372.2 ps; 564 above     190.9 ps; none above
                                          200 ps, 33 above 320    200 ps
Views' transition limit at the inputs     none                    T = 250 ps
Placed cells, partition and top           33,683 and 31,790       33,683 and 32,618
Block, placed cells                       166,522                 167,350
SLVT share, partition and top             0.50%, 0.24%            0.50%, 0.64%
Power at TT, partition and top            54.425, 231.70 mW       54.425, 231.83 mW
Release steps                             22 of 22                23 of 24
Sign-off verdicts                         PASS, PASS              PASS, OPEN (goals)
========================================= ======================= =======================

The partition's sign-off figures equal release 1.0's apart from the
simulation time. The top's differ in 48 of its figures, all from the
rebuilt top: slack, clock arrival, skew, slew, cells, wire, vias and power.
Release 1.0's busiest cut is given here against the 55% bound of the
current specification; its own record counts it against the half-track
rule of that time (1,056 of 1,122).

4 Hand-off
==========

``make handoff`` wrote 11 files for each level and 17 for the constraint
set under ``build/handoff``. Their checksums, as the ``SHA256SUMS`` file of
each folder lists them, are given below. The partition's abstract, netlist
and constraints equal release 1.0's; its timing views are new, and its GDS
and SPEF files differ only by the date of the run. The constraint set's
files (``before_`` files, ``vai_partition.budget.toml``, ``rebudget.txt``)
are release 1.0's.

build/handoff/vai_partition::

   83b620398fca8480759bbaf6e5b3844608567ac4dee9ee6e94a51312cf22e090  vai_partition.gds
   065cdb792630c42ede6b1557b7e36a0b33b82711673c4beb6acd0042b57fb3a2  vai_partition.lef
   228b9272bab326fcdc8b6ec7bc942b7dccbf5ef3cbd74c3f7af0d2f5688fdc0d  vai_partition.v
   edd42359b08cdbf399b08f6177d58e7c5e7ed8dec42aa84718ffc7a69f3a2626  vai_partition_FF.lib
   7f771f4500b69409fe3dd3d2ee6a82064c8f590184cbc0f23413ca8c4d77cf99  vai_partition_SS.lib
   d4abe14a106f287194bc0f9d6f3ff20dfa73aff5f72c512f0201a6092eb12c61  vai_partition_TT.lib
   afe01f99068bd5cab39a309d33ffa2165762072d14644c41998369edcc77aef0  vai_partition_ff.spef
   060d3a62e25ca2530a34991ba0dae4408366ccadb02c82c8ffde764da9700631  vai_partition_func.sdc
   1972f09597072362a01daea03385564d204b5299dd2b893f69f4772991e34aa8  vai_partition_shift.sdc
   24ad779fe2d80d7203951cc2f08ae1bcd7eae3e769e63e0cc8efe256cc42c9b4  vai_partition_ss.spef
   548a1b92b3f58e08d1ae507b3b4ad362de99da86302bb0be76ad9ff31ea42b9c  vai_partition_tt.spef

build/handoff/vai_top::

   2e5079ebe371e0fb2c2dc5f348e0efa1a3692f8898d18b76e1877b889fc8ec2c  vai_top.gds
   1b5729f303fc7294f365db7fcaf5c690bee3b553a3b8c8736302a0be69030a48  vai_top.lef
   152797f059762d2eab280b8b17d13209bca77aae20ffe4962ac1af5d6c13ded8  vai_top.v
   0954e1bee99a68efc4d1405e7e1c37500535c520730c55326d7b925bf96b9425  vai_top_FF.lib
   ae09777cfccfa46373fef2c8e06482452e03f986c3544f9669f1c89a0fd9a9b0  vai_top_SS.lib
   0e482ea46b19715c1eb982ec1849b843ec7b0a277818ec38e89f32bc694d84bc  vai_top_TT.lib
   4ff7302632a32444b4caba89fd6c750666afd1d533cc7a4dee982bb8172f81ec  vai_top_ff.spef
   6607007b2ed0cc5fd64e4e31cba93fb27ff0c734630bd0805834c539796ae8ec  vai_top_func.sdc
   f1c243812e75742b11794b76a84dfc33d627651a68d178a76edd1726fe241e64  vai_top_shift.sdc
   cdf02b18bc4b8f30c19163b5c1348b3d3019d1ca84cfa7d0b61f60008a34abff  vai_top_ss.spef
   a71a7e2311463af448a32ba12a2c07f5c0750e705a1d57eeb8987ed151d114e5  vai_top_tt.spef

build/handoff/budget::

   04eed1030b113c4c470811d40f923b830e6fb67ecc4e1e9cf2df3d7042577b37  before_vai_partition.budget.toml
   586532e5fe27d5eed7220fe5023567f435064f0478c323784d5ac6e45e42e96e  before_vai_partition_func.sdc
   38af140fd0cf8ae613d60240a290804bb71de08d5f6a99059b5f7547127272da  before_vai_partition_shift.sdc
   e2f2ad385d0abb06f32c9ef63d899baae3d67fabf2964ca49599f5460b9e0af0  budget_offsets.txt
   07c20e580cb5d5fddb6be22742f64463848060e71cf1ebf44e66c5fd4bbea87d  budget_vai_partition_FF.lib
   7e26dc217326e836f291660c34eb2a7750583956a1a5dea776f535db61733e2b  budget_vai_partition_SS.lib
   35af553c97c640f76382d76c5e18f4273e8fc3a1bdeb4c504b03a6564995c93c  flat_func_ff.txt
   1735a50196d54ab7868c6c4b7ee83bb89c43ffeb6b65579ad25908cd7babb738  flat_func_ss.txt
   89b2075b354ce7395af9368e8a048cc34a13a804804d25ddd646294300d0a4db  flat_shift_ff.txt
   8e04c6ca4525a8becd19c3dd4bdb8def3402c88b1e26b0047772498af96e2e2b  flat_shift_ss.txt
   2eb671da63121f4e104d6983cf18542aae1ad4c3a35e327ee4c61c835799c95d  paths_func_ff.rpt
   b96fc73dbc9bd3b9a32af6eaea9facb01822971052d6be01be95d1438f8b88f9  paths_func_ss.rpt
   68cfbdef3bfbf7ce9ff11351daebf3ce670e5be27cb501d35e3efcc80a86525e  paths_shift_ff.rpt
   924b670c94adc454126b2508feb0ae30b7c6440b9db7684e50cf1b6d604b8898  paths_shift_ss.rpt
   ef19942ebc736c65afd89ecb532869b3c076e4b11a71ee30a6ca44613d1b5b1c  per_instance.txt
   3ca841091a1fbee3f877ed757088855702797c7bbf1f4fe276e796cddb27a8d7  rebudget.txt
   e408ea0242ccf526fa82472b5f60d412fb78b55e1d59547de2cbda252c2363d5  vai_partition.budget.toml

5 Open and Not Checked
======================

- REBUDGET FAIL and FLAT FAIL on the three ports of section 2, every one
  with positive flat slack. The budget views do not hold the outputs, and
  holding them in the SS view, with a 10 ps margin on every port, made the
  top's repair chase output paths that it could not buffer and left hold
  short at the partition scan inputs (``runs/top_route.rst``, section 15).
  Views written with the top's clock-pin edge account for about 2 ps of
  the 6.4 ps by which the views read hold better than flat timing at FF;
  the rest was not traced.
- The top's die-area goal and the floorplan check's top-outline item
  (``signoff/pending``): the outline is release 1.0's, 2.78 to 1, since
  the strip trial missed the spine cut bound (``runs/outline_trial.rst``).
  Items 3, 4 and 6 of the release plan (partition and top at the new
  outline, the new outline's rebudget) were therefore not done.
- The top's hold at FF is +1.6 ps in its sign-off, on the ingress port
  paths, which rest on positive slack alone since the ECO round repairs
  only hold misses.
- The top's new timing views were not read by any consumer of the block.
- The ``cmp`` of the feed configurations, ``scripts/flat_paths.py`` and
  ``scripts/port_clock.tcl`` have been seen to fail on bad inputs by hand
  only, as in release 1.0.
