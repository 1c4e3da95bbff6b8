# ============================================================================
# floorplan.tcl : vai_partition macro and pin placement
# ============================================================================

# Partition frame: spine edge north, outer edge south, outer end west and
# inner end east. Data flows west to east from the banks through setup and
# the coefficient buffers to the lanes.

set bank_master fakeram7_256x32
set coef_master fakeregfile_64x64

set banks [macros_of $bank_master]
set coefs [macros_of $coef_master]
if {[llength $banks] != 4 || [llength $coefs] != 3} {
  error "floorplan: expected 4 $bank_master and 3 $coef_master, found [llength $banks] and [llength $coefs]"
}

set core        [[ord::get_db_block] getCoreArea]
set core_west   [ord::dbu_to_microns [$core xMin]]
set core_east   [ord::dbu_to_microns [$core xMax]]
set core_south  [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

# Macros sit on the M4 track grid, so that their M4 pins are on track, and
# on a column grid that every vertical layer and the site share
proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}
set macro_y [snap_up $core_south $macro_y_step]

# ----------------------------------------------------------------------------
# Vertex banks
# ----------------------------------------------------------------------------

# Each pair faces across one pin channel: MY puts the pins on the east
# edge, R0 on the west edge. The two pairs abut back to back.
set x $core_west
foreach {west east} $banks {
  place_macro -macro_name [$west getName] -location [list $x $macro_y] -orientation MY
  set x [snap_up [expr {$x + [macro_width $west] + $pin_channel}] $macro_x_step]
  place_macro -macro_name [$east getName] -location [list $x $macro_y] -orientation R0
  set x [snap_up [expr {$x + [macro_width $east]}] $macro_x_step]
}
set banks_end $x

# ----------------------------------------------------------------------------
# Coefficient buffers
# ----------------------------------------------------------------------------

# The buffers start where the free area to their west matches the share of
# standard-cell area in the units that belong there
set unit_area  0.0
set total_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  set total_area [expr {$total_area + $area}]
  if {[regexp {^([^/]+)/} [string map {\\ {}} [$inst getName]] -> unit] && $unit in $west_units} {
    set unit_area [expr {$unit_area + $area}]
  }
}

set bank_area 0.0
foreach inst $banks {
  set bank_area [expr {$bank_area + [macro_width $inst] * [macro_height $inst]}]
}
set coef_area 0.0
foreach inst $coefs {
  set coef_area [expr {$coef_area + [macro_width $inst] * [macro_height $inst]}]
}
set free_area [expr {($core_east - $core_west) * $core_height - $bank_area - $coef_area}]
set coefs_x   [expr {$core_west + ($unit_area / $total_area * $free_area + $bank_area) / $core_height}]
set x         [snap_up [expr {max($coefs_x, $banks_end)}] $macro_x_step]
puts [format "floorplan: west units %.1f of %.1f um2, coefficient buffers at x %.3f" $unit_area $total_area $x]

# The a0 and d1 buffers face across a channel, and the d2 buffer abuts the
# d1 buffer with its pins facing the lanes
lassign $coefs a0 d1 d2
place_macro -macro_name [$a0 getName] -location [list $x $macro_y] -orientation MY
set x [snap_up [expr {$x + [macro_width $a0] + $pin_channel}] $macro_x_step]
place_macro -macro_name [$d1 getName] -location [list $x $macro_y] -orientation R0
set x [snap_up [expr {$x + [macro_width $d1]}] $macro_x_step]
place_macro -macro_name [$d2 getName] -location [list $x $macro_y] -orientation MY

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# All pins sit on the north edge at the inner end, one group for each
# interface, listed from the east end westwards. The clock sits between the
# weight and setup groups.
set pin_groups {
  {result_valid result_data}
  {weight_valid weight_data}
  {clk rst_n scan_en scan_in scan_out}
  {setup_valid setup_data setup_done setup_done_slot}
  {wr_credit wr_valid wr_slot wr_attr wr_data}
}

set straps [strap_windows $strap_m5_offset $strap_m5_width $strap_m5_spacing $strap_m5_pitch]
set placed [place_edge_pins north $pin_layer $pin_pitch_tracks \
  [expr {$core_east - $pin_inner_margin}] west $pin_groups $straps]
if {$placed != [llength [[ord::get_db_block] getBTerms]]} {
  error "floorplan: $placed pins placed of [llength [[ord::get_db_block] getBTerms]]"
}
