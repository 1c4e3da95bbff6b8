# ============================================================================
# place.tcl : vai_top placement, repair and global route
# ============================================================================

source [file join [file dirname [file dirname [info script]]] setup.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set_thread_count 8

set reports $build_dir/reports

load_stage pdn {ss}
set_repair_cells

# The router's ceiling layer lies above the top's own, with no capacity
set_routing_layers -signal $min_route_layer-$router_ceiling -clock $min_route_layer-$router_ceiling
set_global_routing_layer_adjustment $router_ceiling 1.0

# ----------------------------------------------------------------------------
# Port buffers and global placement
# ----------------------------------------------------------------------------

buffer_ports -buffer_cell $port_buffer

# Each port buffer stands in the spine row nearest its port, straight below
# or above it, and is fixed while the placer spreads the rest. Placed by
# their loads, input buffers stood up to 195 um from their ports and their
# inputs saw 456 ps of slew at SS. The nets from the ports are kept from
# repair, so hold buffers go behind the port buffers.
set block [ord::get_db_block]
set row_low  ""
set row_high ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low  [expr {$row_low eq "" ? [$box yMin] : min($row_low, [$box yMin])}]
  set row_high [expr {$row_high eq "" ? [$box yMax] : max($row_high, [$box yMax])}]
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$buffer getName]]} {
    continue
  }
  set master [$buffer getMaster]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {[$pin yMin] > $row_high ? $row_high - [$master getHeight] : $row_low}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  $net setDoNotTouch 1
  lappend port_buffers $buffer
}
puts "place: [llength $port_buffers] port buffers at their ports"

global_placement -timing_driven -routability_driven -density $place_density
foreach buffer $port_buffers {
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# scan_en is held by case analysis and repair skips a constant net, so it
# is released while repair buffers its fanout
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_legal place_legal

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps

detailed_placement
check_legal place
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constraints place
check_supplies place

save_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc write_slack {handle label} {
  puts $handle [format "%-32s %8.1f ps" "$label worst setup slack" [sta::worst_slack -max]]
  puts $handle [format "%-32s %8.1f ps" "$label total negative slack" [sta::total_negative_slack -max]]
}

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_utilization $reports/place_util.rpt
report_unit_cells $reports/place_cells.rpt
set slvt_share [report_vt_share $reports/place_vt.rpt]

write_layout_boxes $build_dir/place_boxes.txt
exec $::env(PYTHON_EXE) $flow_dir/layout_image.py $build_dir/place_boxes.txt \
  $reports/place_layout.png > $reports/place_layout_legend.txt

set summary [open $reports/place_summary.rpt w]
write_slack $summary placement

# Global route estimate, and the slack that its parasitics give. The
# router leaves an earlier run's markers in place when it finds no
# congestion, so they are removed first. tee runs its command without
# substitution, so the command is a list.
file delete -force $reports/place_congestion_markers.rpt
tee -file $reports/place_congestion.rpt [list global_route \
  -congestion_report_file $reports/place_congestion_markers.rpt -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations]
set handle [open $reports/place_congestion.rpt]
if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+%\s+\d+ / +\d+ / +(\d+)} [read $handle] -> overflow]} {
  error "place: no total overflow in $reports/place_congestion.rpt"
}
close $handle
puts $summary [format "%-32s %8d" "global route overflow" $overflow]

estimate_parasitics -global_routing
write_slack $summary "global route"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths_grt.rpt
close $summary
puts [exec cat $reports/place_summary.rpt]

if {[file size $reports/place_electrical.rpt] > 0} {
  puts [exec head -20 $reports/place_electrical.rpt]
}
if {$slvt_share > $max_slvt_share} {
  error "place: SLVT is [format %.1f [expr {100 * $slvt_share}]]% of cells, limit [expr {100 * $max_slvt_share}]%"
}
