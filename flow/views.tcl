# ============================================================================
# views.tcl : abstract and timing view of a routed level
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/settings.tcl
set_thread_count 8

set corner    $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# With several corners loaded, every view would get the slow corner's
# clock-to-output, so each session holds one corner. The SDC leaves out
# its driving cell, which the model would otherwise add to every arc.
set ::timing_view 1
set ::clock_tree_built 1
load_stage final [list $corner]
read_spef $build_dir/${design}_$corner.spef

set code [dict get $corner_code $corner]
if {[file exists $flow_dir/$level/views_settings.tcl]} {
  source $flow_dir/$level/views_settings.tcl
}
if {[info exists input_transition_max_ps]} {
  # The setup checks are taken at the upper input transition that the level
  # above holds every data input to, and the hold checks, the arcs and the
  # clock tree paths at an ideal transition (scripts/view_transition.py,
  # which also puts that transition on every data input as its limit)
  set work_dir $build_dir/views_work
  file mkdir $work_dir
  set ideal_lib $work_dir/${design}_$code.ideal.lib
  set limit_lib $work_dir/${design}_$code.limit.lib
  write_timing_model -library_name ${design}_$code $ideal_lib
  set_input_transition $input_transition_max_ps [all_inputs -no_clocks]
  write_timing_model -library_name ${design}_$code $limit_lib
  puts [exec $::env(PYTHON_EXE) $project_dir/scripts/view_transition.py \
    $ideal_lib $limit_lib $views_dir/${design}_$code.lib $input_transition_max_ps]
  set_input_transition 0 [all_inputs -no_clocks]
} else {
  write_timing_model -library_name ${design}_$code $views_dir/${design}_$code.lib
}

# Mean clock arrival at the registers, from the clock pin
# The view's clock tree paths give only the earliest and latest registers,
# and the level above balances its own registers to this mean, from which
# the block's port budgets also count.
set clock [lindex [all_clocks] 0]
set handle [open $views_dir/${design}_$code.clock w]
puts $handle [format "%s %.3f" [get_property $clock name] [mean_clock_arrival [get_property $clock name] $corner]]
close $handle

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "ss"} {
  set lef $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Layers above the level's own stay free for the level above it
  if {![info exists view_ceiling_layer]} {
    set view_ceiling_layer $max_route_layer
  }
  set tech [[ord::get_db] getTech]
  set ceiling [[$tech findLayer $view_ceiling_layer] getNumber]
  set handle [open $lef]
  set text [read $handle]
  close $handle
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getNumber] > $ceiling && [regexp "LAYER\\s+$name\\s*;" $text]} {
      error "views: $lef uses $name, above $view_ceiling_layer"
    }
  }
  puts "views: $lef keeps to $view_ceiling_layer and below"
}
