# ============================================================================
# vai_top_func.sdc : top-level constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds scan shift off, which also closes every clock
# gate's test enable
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# write_timing_model would count a driving cell into every arc of the view,
# so the view session sets timing_view and leaves the driver out
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# North edge: rasterizer and test ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set north_inputs  [get_ports {rst_n prim_valid prim_data* vtx_valid vtx_slot* vtx_attr* vtx_data* pix_valid pix_data* scan_en scan_in*}]
set north_outputs [get_ports {prim_ready vtx_ready pix_ready scan_out*}]

set_input_delay  {*}$outside -max 400 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 400 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# ----------------------------------------------------------------------------
# Result port
# ----------------------------------------------------------------------------

# The register file captures deep inside its array, so it keeps 500 ps
set_input_delay  {*}$outside -max 500 [get_ports res_credit]
set_input_delay  {*}$outside -min 0   [get_ports res_credit]
set_output_delay {*}$outside -max 500 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0   [get_ports {res_valid res_data*}]
