# ============================================================================
# settings.tcl : vai_top flow settings
# ============================================================================

set design        vai_top
set sdc_files     [list $project_dir/constraints/vai_top_func.sdc]

# Partition views; PARTITION_VIEWS points at another folder of them
set partition     vai_partition
set partition_views $project_dir/build/$partition/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views [file normalize $::env(PARTITION_VIEWS)]
}
set block_views   [list $partition $partition_views]

# The stages that repair against the built clock tree time the partition
# from its budget views, whose input checks carry each port's budget slack
# (scripts/budget_views.py), so that their repair keeps the top's side of
# every boundary path inside the partition's budget window. On the tenth
# build, repaired against the partition's own views, the final flat run
# put 10 partition ports of some instance below their budget, by up to
# 15.4 ps of hold at FF and 26.3 ps of setup at SS (runs/top_route.rst,
# section 12). Sign-off, the views, the ECO round and every report read the
# partition's own views. PARTITION_BUDGET_VIEWS points at another folder.
set partition_budget_views $project_dir/build/$partition/budget
if {[info exists ::env(PARTITION_BUDGET_VIEWS)]} {
  set partition_budget_views [file normalize $::env(PARTITION_BUDGET_VIEWS)]
}
set budget_stages {cts route}
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) in $budget_stages} {
  set block_views [list $partition $partition_budget_views]
  puts "settings: $::env(FLOW_STAGE) times $partition from its budget views in $partition_budget_views"
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_blackboxes   [list $partition]
set clock_gate_min     8
# The ingress unit's enables come from the rasterizer ports in the same
# cycle, and each of its six gates drives skid registers spread along the
# north port band. The clock tree then clocks a gate about 245 ps ahead of
# its registers, which the port's input budget cannot meet (fourth build,
# routing stage: -38.8 ps at an ingress gate's enable, runs/top_route.rst,
# section 4). Its registers keep enable multiplexers instead.
set clock_gate_skip   {vai_ingress$*}
set abc_target_ps      850
set abc_vts           {LVT}

# The reciprocal unit's arrays are mapped before synthesis widens them
set synth_memory_nowiden 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Width and height of a macro from the SIZE statement of its LEF
proc lef_size {file macro} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern [format {MACRO\s+%s\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $macro]
  if {![regexp $pattern $text -> width height]} {
    error "floorplan: no SIZE for $macro in $file"
  }
  return [list $width $height]
}

# The outline follows the partition view. Synthesis runs before any view
# exists, so only the physical stages read it.
set partition_lef      $partition_views/$partition.lef
if {[namespace exists ::ord]} {
  lassign [lef_size $partition_lef $partition] partition_width partition_height
}

# Plain channel between the west and east partitions: the first whole
# number of sites from channel_min on at which the mirrored east copies
# have their M5 pins on the M5 tracks, as place_macro would move them there
set site_width         0.054
set m5_pitch           0.048
set m5_offset          0.012
set channel_min        8.640
set channel_max        10.0

# Spine height, the larger of two bounds, rounded up to an even number of
# rows so that both spine edges carry VSS:
#   cells  placed top cells at spine_util over the strip's width, plus a
#          halo at each edge
#   cut    the busiest north-south cut at half of the M4 and M6 tracks
# The cut figure is the busiest cut of the eighth build's final database,
# 1,075 nets at x 215.9 um (scripts/spine_cuts.tcl), with 4% for a new
# build. It is taken after routing, since the clock tree, the hold
# buffers and the scan stitching add about 110 nets to that cut after
# placement: the eighth build's placement (spine 55.62 um, from the
# seventh build's placed 967 nets plus 4%) crossed it with 962 nets, 95%
# of its 1,014 half-tracks, and its final database with 1,075, 106%
# (runs/top_route.rst, section 10). At
# 16.74 um the busiest cut carried 2,523 nets against 305 half-tracks and
# global routing overflowed across the middle of the strip. At 27.0 um it
# carried 905 against 492: global routing passed, but the detailed router
# left 103 markers at the strap stacks of the cuts from x 200 to 260 um,
# where the cuts carried 170% of their half-tracks, and its later
# iterations did not clear them (runs/top_route.rst, section 8).
set spine_util         0.60
set spine_cell_area    4700.0
set spine_cut_nets     1118
set row_height         0.270
set m4_pitch           0.048
set m6_pitch           0.064
set macro_halo         0.540
set core_margin        0.0

# A band of four rows' height between each outer partition edge and the die
# edge, without rows. The M7 ports stand in it. The detailed router joins a
# port to the M7 track that track assignment gave its net with a short M6
# jog beside the pin; with the partitions flush with the die edge, 170 of
# the 387 north port nets put that jog on the partitions' M6 obstruction and
# supply pins, shorts that no later iteration removed (runs/top_route.rst,
# section 4). In the band M6 is free.
set edge_band          1.08

if {[info exists partition_width]} {
  set nm [lmap value [list $partition_width $site_width $m5_pitch $m5_offset] {expr {round($value * 1000)}}]
  lassign $nm width_nm site_nm pitch_nm offset_nm
  set sites [expr {int(ceil($channel_min / $site_width - 1e-9))}]
  while {(2 * $width_nm + $sites * $site_nm - 2 * $offset_nm) % $pitch_nm} {
    incr sites
  }
  set channel_width [expr {$sites * $site_width}]
  if {$channel_width > $channel_max} {
    error "floorplan: channel of $channel_width um is over $channel_max um"
  }

  set die_width [expr {2 * $partition_width + $channel_width}]
  set spine_by_cells [expr {$spine_cell_area / $spine_util / $die_width + 2 * $macro_halo}]
  set spine_by_cut   [expr {$spine_cut_nets / (0.5 / $m4_pitch + 0.5 / $m6_pitch)}]
  set spine_rows [expr {2 * int(ceil(max($spine_by_cells, $spine_by_cut) / $row_height / 2))}]
  # SPINE_ROWS sets another height, for an outline trial or the outline
  # check's self-test
  if {[info exists ::env(SPINE_ROWS)] && $::env(SPINE_ROWS) ne ""} {
    set spine_rows $::env(SPINE_ROWS)
  }
  set spine_height [expr {$spine_rows * $row_height}]
  set die_height [expr {2 * $partition_height + $spine_height + 2 * $edge_band}]
}

# M7 tracks at the M8 pitch rather than the kit's 0.064 um, which keeps
# four tracks in five. The global router halves a layer over every block
# obstruction on the layer below when the landing of its default via up
# is longer than 0.8 of its track pitch (VIA78 lands 0.054 um on M7). At
# 0.064 um that left M7 four tracks in nine over the partitions, and none
# in the gcells that the straps cross. M8 carries no signals, so the via
# that the halving makes room for never occurs.
set m7_track_offset    0.016
set m7_track_pitch     0.080

# Ports on M7 across the partitions, in bands centred on the north and
# south edges
set pin_layer          M7
set pin_pitch_tracks   3
set pin_gap_tracks     8

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_route_layer    M2
set max_route_layer    M7
set max_clock_layer    M7
set min_clock_layer    M4

# The abstract carries the M8 and M9 supply straps for the chip grid
set view_ceiling_layer M9

# The global router takes the top routing layer above an obstructed layer
# of a block as blocked, which closes M7 over every partition. It is
# therefore given M8 as well, with no capacity there.
set router_ceiling     M8

# Global-route capacity reductions, as in the partition, so that global
# routes leave the detailed router room at pins and strap stacks. The top
# ran without any through its sixth build (GRT-0022 "Global adjustment:
# 0%"), which let global routes fill a gcell's every track.
set route_adjustments  {M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.15}

# Slew and capacitance repair after the tree aims this many percent below
# the limits, for the detailed router's detours (cts.tcl of this level)
set design_repair_margin_pct 20

# The detailed router's iteration bound is in route_settings.tcl, which
# only the routing stage reads

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M7 pairs cross every partition M6 strap, so each pair is a partition
# feed. M8 and M9 carry power only. A partition's current enters its M6
# pins at their centres in the drop analysis, so the M7 straps over the
# partitions stand at the partition's own M6 pitch and M8 at half the M9
# pitch, which shortens the M7 runs that carry it to M8. In the spine the
# M7 straps keep twice that pitch.
set strap_m7_width     0.544
set strap_m7_spacing   0.256
set strap_m7_pitch     5.4
set strap_m7_spine_pitch 10.8
set strap_m7_offset    2.4
set strap_m8_width     1.6
set strap_m8_spacing   0.8
set strap_m8_pitch     6.0
set strap_m8_offset    2.0
set strap_m9_width     1.6
set strap_m9_spacing   0.8
set strap_m9_pitch     12.5
set strap_m9_offset    4.0
set pdn_macro_halo     0.27
# A partition whose M6 pin centre lies further than this from the middle of
# an M7 pair gets a pair of its own there (pdn.tcl)
set strap_m7_centre_tolerance 0.5

# Via arrays spaced for the V6 and V8 rules
set cut_pitch_m6_m7    0.078
set stack_columns_m2_m7 2
set cut_pitch_m7_m8    0.078
set cut_pitch_m8_m9    0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.45
set max_slvt_share     0.35
set setup_margin_ps    0
set hold_margin_ps     0

# The estimate at placement stops after this many rip-up rounds, because
# with overflow left each round takes about a minute at this size
set congestion_iterations 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each top chain runs through one partition chain, so the four partitions'
# sixteen chains are all used. Stitched in a later stage.
set scan_chains        16
set scan_stitched      0
set scan_max_length    1500

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Buffers and setup margin as in the partition. Hold repair aims higher,
# because legalization after it took 2 ps off the worst fast-corner hold
# and a flat run reads hold a few picoseconds worse again.
set clock_buffers       {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
set cts_setup_margin_ps 30
set cts_hold_margin_ps  12
set eco_setup_margin_ps 5
set eco_hold_margin_ps  6

# Tree nets in the spine ran up to 100 um from their buffer, and their
# registers saw up to 147 ps of clock slew at TT against 60 ps
set clock_max_wire_um   40

# Partition clock pins hang on buffers of their own at the root, and the
# register tree is delayed to the partition registers' arrival by whole
# stages of the delay buffer. The balanced tree is kept through repair.
set block_clock_buffer  BUFx12f
set block_delay_buffer  BUFx12f
set block_delay_stages  12
set keep_clock_tree     1

# ----------------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------------

# The partitions' SRAM models have no layout in the kit, so they stay empty
# cells in the merged GDS, as in the partition's own
set fill_cells         {FILLER FILLERxp5}
set gds_allow_empty    {fake.*}
