# ============================================================================
# route.tcl : global and detailed routing, extracted timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set_thread_count 8

set reports $build_dir/reports
set scan_stitched 1

# Defaults for a level whose settings leave these out
foreach {name value} [list min_clock_layer $min_route_layer route_adjustments {} \
                        cts_setup_margin_ps 0 cts_hold_margin_ps 0] {
  if {![info exists $name]} {
    set $name $value
  }
}

set ::clock_tree_built 1
load_stage cts {ss ff}
set_repair_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_clock_layer

# The detailed router takes its layers from the block's routing layers
# when pin access starts it, so pin access runs with the level's own.
# The global router blocks its top layer where that lies right above a
# block's top obstruction, so such a level then lets it have one layer
# more, with no capacity there. With that ceiling set before pin access,
# the detailed router laid signal wires on it.
pin_access
if {[info exists router_ceiling]} {
  set_routing_layers -signal $min_route_layer-$router_ceiling -clock $min_clock_layer-$router_ceiling
  set_global_routing_layer_adjustment $router_ceiling 1.0
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

tee -file $reports/route_congestion.rpt [list global_route \
  -congestion_report_file $reports/route_congestion_markers.rpt -verbose]
estimate_parasitics -global_routing

set summary [open $reports/route_summary.rpt w]

proc write_slack {handle label} {
  foreach corner {ss ff} {
    puts $handle [format "%-24s %-3s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" \
      $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
write_slack $summary "global route"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Repaired cells are legalized inside an incremental route, which reroutes
# only the nets that they touch
global_route -start_incremental
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $cts_setup_margin_ps -skip_buffer_removal
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_hold $cts_hold_margin_ps $cts_setup_margin_ps
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
write_slack $summary "repaired"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations 3
check_antennas -report_file $reports/route_antennas_global.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_clock_layer
# A level may bound the router's iterations, so that a run that stops
# converging still ends with a routed database and its markers
if {[file exists $flow_dir/$level/route_settings.tcl]} {
  source $flow_dir/$level/route_settings.tcl
}
set route_limit {}
if {[info exists route_end_iteration]} {
  set route_limit [list -droute_end_iter $route_end_iteration]
}
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}$route_limit

check_antennas -report_file $reports/route_antennas.rpt
set antenna_count [ant::antenna_violation_count]

if {![design_is_routed]} {
  error "route: unrouted nets left"
}

check_legal route
check_supplies route

# The router's DRC patches are lost on extraction, so the database is saved
# first
save_stage route

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The routed database's parasitics are kept under the stage's name, which
# the ECO stage reads; the ECO stage writes the final ones.
extract_and_annotate ${design}_route
write_slack $summary "extracted"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Router markers are the lines that name a violation type in its report
set handle [open $reports/route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts $summary [format "%-24s %8d" "router violations" $drc_count]
puts $summary [format "%-24s %8d" "antenna violations" $antenna_count]
close $summary

foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/route_setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/route_hold_paths_$corner.rpt
}
tee -file $reports/route_clock.rpt {report_clock_skew -setup -scenes {ss ff} -digits 1}
tee -append -file $reports/route_clock.rpt {report_clock_skew -hold -scenes {ss ff} -digits 1}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_utilization $reports/route_util.rpt
puts [exec cat $reports/route_summary.rpt]
