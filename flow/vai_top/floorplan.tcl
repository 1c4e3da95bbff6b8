# ============================================================================
# floorplan.tcl : vai_top partition, row and pin placement
# ============================================================================

# Top frame: the south pair one edge band above y 0, the spine above it,
# the north pair on top, one edge band below the die edge. Every partition
# keeps its pins on the spine edge at its inner end, so the east copies are
# mirrored about y and the north copies about x.

set partitions [macros_of $partition]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 $partition, found [llength $partitions]"
}

# The outline was derived from the LEF's SIZE statement; the loaded view
# must agree with it
set master [[ord::get_db] findMaster $partition]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {abs($width - $partition_width) > 0.001 || abs($height - $partition_height) > 0.001} {
  error "floorplan: $partition is $width x $height in the database, $partition_width x $partition_height in $partition_lef"
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set east_x  [expr {$width + $channel_width}]
set south_y $edge_band
set north_y [expr {$edge_band + $height + $spine_height}]

set placements [list \
  u_partition_sw 0       $south_y R0 \
  u_partition_se $east_x $south_y MY \
  u_partition_nw 0       $north_y MX \
  u_partition_ne $east_x $north_y R180]

# place_macro moves each copy onto the track grid of its pins
foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

foreach {name x y orientation} $placements {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  puts [format "floorplan: %-15s %-4s at (%.3f, %.3f)" $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um (cells %.2f, cut %.2f), channel %.3f um" \
  $die_width $die_height $spine_height $spine_by_cells $spine_by_cut $channel_width]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows stay in the spine only. The edge bands hold the ports alone, and
# the channels between the partitions are left without rows, because the
# port nets and the buffers that the placer pulled into them overflowed the
# channels and, at the die edge, the routing over the partitions.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set block [ord::get_db_block]
set channel_low  [ord::microns_to_dbu $width]
set channel_high [ord::microns_to_dbu $east_x]
set band_low   [ord::microns_to_dbu $edge_band]
set band_high  [ord::microns_to_dbu [expr {$die_height - $edge_band}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box xMin] >= $channel_low && [$box xMax] <= $channel_high) ||
      [$box yMax] <= $band_low || [$box yMin] >= $band_high} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# M7 tracks for the top
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
make_tracks M7 -x_offset $m7_track_offset -x_pitch $m7_track_pitch \
  -y_offset $m7_track_offset -y_pitch $m7_track_pitch

# pdngen puts the first strap's centre line at the offset, so the pair
# starts half a strap width below it
set straps [strap_windows [expr {$strap_m7_offset - $strap_m7_width / 2}] \
  $strap_m7_width $strap_m7_spacing $strap_m7_pitch]

# Pins also keep M7's spacing to wide metal from the straps. At the plain
# clearance, place_pin moved some of them one track on, 0.256 um from a
# strap, and their nets overflowed global routing.
set m7_wide_spacing    0.32
lassign $straps strap_from strap_to strap_pitch
set straps [list [expr {$strap_from - $m7_wide_spacing}] [expr {$strap_to + $m7_wide_spacing}] $strap_pitch]

set centre [expr {$die_width / 2}]

proc port_span {groups} {
  set block [ord::get_db_block]
  set low   {}
  set high  {}
  foreach group $groups {
    foreach base $group {
      foreach name [ports_of $base] {
        set box [[$block findBTerm $name] getBBox]
        set x0 [ord::dbu_to_microns [$box xMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        set low  [expr {$low eq "" ? $x0 : min($low, $x0)}]
        set high [expr {$high eq "" ? $x1 : max($high, $x1)}]
      }
    }
  }
  return [list $low $high]
}

# Rasterizer band on the north edge, with the clock at the centre. The
# west half walks west from it and the east half east.
set north_west {
  {clk rst_n scan_en}
  {pix_valid pix_ready pix_data}
  {prim_valid prim_ready prim_data}
}
set north_east {
  {vtx_valid vtx_ready vtx_slot vtx_attr vtx_data}
  {scan_in scan_out}
}
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridPatternX 0] origin count step
set pin_pitch [ord::dbu_to_microns $step]
place_edge_pins north $pin_layer $pin_pitch_tracks $centre west $north_west $straps $pin_gap_tracks
place_edge_pins north $pin_layer $pin_pitch_tracks [expr {$centre + $pin_gap_tracks * $pin_pitch}] east \
  $north_east $straps $pin_gap_tracks

# Result band on the south edge in the register file's bit order, bit 0
# at the west end. It is placed once, then moved so its middle is the
# die's middle.
set south {{res_valid res_data res_credit}}
set start [expr {$centre - 20.0}]
place_edge_pins south $pin_layer $pin_pitch_tracks $start east $south $straps
lassign [port_span $south] low high
set start [expr {$start + $centre - ($low + $high) / 2}]
place_edge_pins south $pin_layer $pin_pitch_tracks $start east $south $straps

foreach {band groups} [list north [concat $north_west $north_east] south $south] {
  lassign [port_span $groups] low high
  puts [format "floorplan: %s band x %.3f to %.3f um" $band $low $high]
}
