# ============================================================================
# settings.tcl : vai_partition flow settings
# ============================================================================

set design        vai_partition
set sdc_files     [list $project_dir/constraints/vai_partition_func.sdc]
set block_views   {}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC's delay target is the 1000 ps period less the flop's clock-to-output
# and setup time, the uncertainty, the 5% derate and about 100 ps that ABC
# reads fast against OpenSTA
set synth_blackboxes   {}
set clock_gate_min     8
set abc_target_ps      700
set abc_vts           {LVT}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline derived from the utilization target at the planned aspect ratio
# (212 by 48 um). One row of margin at the north and south edges keeps the
# edge rails inside the die, where pdngen keeps their vias.
set target_util        0.53
set aspect_ratio       4.42
set core_margin        0.270

# Macro keep-out and channel between facing pin edges. Units that work
# beside the banks set where the coefficient buffers start.
set macro_halo         1.08
set pin_channel        4.32
set west_units         {u_write_buffer u_bank_arbiter u_setup u_coef_store u_reset_stage}

# Pin edge and layer, pitch in tracks of that layer
set pin_layer          M5
set pin_pitch_tracks   2
set pin_inner_margin   2.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_route_layer    M2
set max_route_layer    M6
set max_clock_layer    M6

# Clock nets stay on M4 and above after the tree is built, so that their
# wires come close to the M5 estimate that the tree was built with
set min_clock_layer    M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_m5_width     0.12
set strap_m5_spacing   0.072
set strap_m5_pitch     5.4
set strap_m5_offset    0.3
set strap_m6_width     0.288
set strap_m6_spacing   0.096
set strap_m6_pitch     5.4
set strap_m6_offset    0.513
set sram_strap_m5_pitch  1.08
set sram_strap_m5_offset 0.3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Slack on the global-route estimate came out 38 to 47 ps below the
# placement estimate that repair works on, so repair aims 50 ps higher
set place_density      0.62
set setup_margin_ps    50
set hold_margin_ps     0
set max_slvt_share     0.35

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are stitched in a later stage, so SI pins stay open until then
set scan_chains        4
set scan_stitched      0
set scan_max_length    1500

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tree buffers by drive, the last one at the root, in the first flavour.
# Hold repair leaves a few picoseconds for the flat run, which reads hold
# inside a block slightly worse than the block alone. The margin at the
# tree and global route is 14 ps, since the routed, extracted database
# read FF hold some 10 ps lower than the global-route estimate (route stage
# at a margin of 8 ps: +2.5 ps in the flow without via resistance, -1.8 ps
# at sign-off). The ECO round on extracted parasitics then repairs every
# endpoint under 8 ps.
set clock_buffers       {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
set cts_setup_margin_ps 30
set cts_hold_margin_ps  14
set eco_setup_margin_ps 5
set eco_hold_margin_ps  8

# Each SRAM's own clock buffer is fed two levels above its nearest leaf,
# so that it is clocked ahead of the registers around it. Its inputs have
# some 500 ps of setup slack and a 50 ps hold time.
set sram_clock_buffer   BUFx6f
set sram_clock_levels   2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back from the global router on each layer; M2 carries
# most of the pin access
set route_adjustments  {M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.15}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The kit has no layout for its SRAM models, so they stay empty cells in
# the GDS and are checked by their LEF pins
set fill_cells         {FILLER FILLERxp5}
set gds_allow_empty    {fake.*}
