# ============================================================================
# eco.tcl : timing repair round on the routed database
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
load_stage route {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/${design}_$corner.spef
}
set_repair_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_clock_layer

# The global router blocks its top layer where that lies right above a
# block's top obstruction, so such a level lets it have one layer more,
# with no capacity there. Detailed routing keeps to the level's own layers.
if {[info exists router_ceiling]} {
  set_routing_layers -signal $min_route_layer-$router_ceiling -clock $min_clock_layer-$router_ceiling
  set_global_routing_layer_adjustment $router_ceiling 1.0
}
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

# A database that meets setup and hold at both corners passes unchanged
set clean 1
foreach corner {ss ff} {
  if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
    set clean 0
  }
}
if {$clean} {
  puts "eco: no setup or hold violation, database unchanged"
  save_stage eco
  close $summary
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $cts_setup_margin_ps
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

repair_hold $cts_hold_margin_ps $cts_setup_margin_ps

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
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_clock_layer
# The router can stop on a pin without an access point on a net that the
# round did not touch. That net loses its wires too, and the router runs
# again.
for {set attempt 1} {1} {incr attempt} {
  set log $reports/eco_route_$attempt.log
  if {![catch {tee -file $log [list detailed_route -output_drc $reports/eco_drc.rpt -verbose 1]} message]} {
    break
  }
  set handle [open $log]
  set found [regexp {Pin (\S+) does not have access point} [read $handle] -> pin_name]
  close $handle
  if {!$found || $attempt == 4} {
    error "eco: detailed_route failed: $message"
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "eco: no routed net on $pin_name"
  }
  puts "eco: $pin_name has no access point, its net [[$iterm getNet] getName] is routed again"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}
set antenna_count [check_antennas -report_file $reports/eco_antennas.rpt]

check_legal eco
save_stage eco

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff tt} {
  write_spef $build_dir/${design}_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/${design}_$corner.spef
}
write_slack $summary "after round"
puts $summary [format "%-24s %8d" "antenna violations" $antenna_count]
close $summary
puts [exec cat $reports/eco_summary.rpt]
