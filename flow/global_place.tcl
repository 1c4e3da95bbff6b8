# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set_thread_count 8

load_stage pdn {ss}
set_repair_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_clock_layer

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constraints global_place
check_supplies global_place
report_unit_cells $build_dir/reports/global_place_cells.rpt

save_stage global_place
