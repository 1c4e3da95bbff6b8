# ============================================================================
# cts.tcl : vai_top clock tree stage, then slew and capacitance repair on
#           global routes
# ============================================================================

# The common stage builds, repairs and saves the tree. Its supply check
# ends with global_connect, after which the parasitics estimator holds nets
# that it cannot estimate again, and repair_design then stops (EST-0104,
# "inconsistent parasitics state"). The repair below therefore runs in a
# session of its own on the saved tree database.
if {![info exists ::env(VAI_CTS_DESIGN_REPAIR)]} {
  source [file join [file dirname [file dirname [info script]]] cts.tcl]
  set ::env(VAI_CTS_DESIGN_REPAIR) 1
  exec openroad -no_init -exit [file normalize [info script]] >@ stdout 2>@ stderr
  exit
}

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set_thread_count 8

set reports $build_dir/reports
set scan_stitched 1

# The common stage repairs slew and capacitance only at placement. Its setup
# repair can clone clock gates, whose enables then reach gates spread along
# the spine, and global routes lengthen other nets. In the sixth build the
# cloned gate clone_1_u_command/_3840_ saw 802 ps of slew at its ENA pin
# after the tree, and 132 pins were over the 320 ps limit after routing
# (runs/top_route.rst, section 8). The repair here works on the global
# router's parasitics, with the routing stage's layer adjustments and a
# margin for the detailed router's detours. Clock nets and the tree's cells
# stay as built.
set ::clock_tree_built 1
load_stage cts {ss ff}
set_repair_cells

proc write_slack {handle label} {
  foreach corner {ss ff} {
    puts $handle [format "%-28s %-3s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" \
      $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
proc design_rule_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set_routing_layers -signal $min_route_layer-$router_ceiling -clock $min_clock_layer-$router_ceiling
set_global_routing_layer_adjustment $router_ceiling 1.0
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/cts_congestion_grt.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical_grt.rpt

set summary [open $reports/cts_summary.rpt a]
write_slack $summary "global route"
puts $summary [format "%-28s %8d pins over a limit" "design rules, global route" [design_rule_misses]]

# Repaired cells are legalized inside an incremental route, as in the
# routing stage
global_route -start_incremental
repair_design -slew_margin $design_repair_margin_pct -cap_margin $design_repair_margin_pct
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/cts_congestion_grt.rpt
check_legal cts
estimate_parasitics -global_routing
puts $summary [format "%-28s %8d pins over a limit" "design rules, repaired" [design_rule_misses]]
write_slack $summary "design rules repaired"
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
check_supplies cts
save_stage cts
puts [exec cat $reports/cts_summary.rpt]
