# ============================================================================
# eco.tcl : timing repair round on the finished database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set_thread_count 8

set reports $build_dir/reports
set scan_stitched 1

foreach {name value} [list min_clock_layer $min_route_layer cts_setup_margin_ps 0 cts_hold_margin_ps 0 \
                        fill_cells {FILLER FILLERxp5}] {
  if {![info exists $name]} {
    set $name $value
  }
}

set ::clock_tree_built 1
load_stage final {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/${design}_$corner.spef
}
set_repair_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]

proc write_slack {handle label} {
  foreach corner {ss ff} {
    puts $handle [format "%-24s %-3s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" \
      $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
set summary [open $reports/eco_summary.rpt w]
write_slack $summary "finished"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $cts_setup_margin_ps
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin_ps -setup_margin $cts_setup_margin_ps
set_case_analysis 0 [get_ports scan_en]

# Cells that the round left alone are locked, so only new and resized
# cells move in legalization
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $placement
  }
}

# A net whose pins changed loses its wires, since the router would leave
# stubs to the old pin places
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets rerouted"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $reports/eco_antennas.rpt]

# Every flavour's fillers, since a gap beside an SLVT cell takes an SLVT one
set fillers {}
foreach tag $vt_tags {
  foreach name $fill_cells {
    lappend fillers ${name}_ASAP7_75t_$tag
  }
}
filler_placement -prefix FILLER_ $fillers
check_legal eco
check_supplies eco
save_stage eco

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff tt} {
  write_spef $build_dir/${design}_eco_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/${design}_eco_$corner.spef
}
write_slack $summary "after round"
puts $summary [format "%-24s %8d" "antenna violations" $antenna_count]
close $summary
puts [exec cat $reports/eco_summary.rpt]
