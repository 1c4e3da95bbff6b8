# ============================================================================
# views.tcl : abstract and timing view of a placed level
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
load_stage place [list $corner]
estimate_parasitics -placement

set code [dict get $corner_code $corner]
write_timing_model -library_name ${design}_$code $views_dir/${design}_$code.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
