# ============================================================================
# eco.tcl : timing repair round on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/settings.tcl
if {[file exists $flow_dir/$level/eco_settings.tcl]} {
  source $flow_dir/$level/eco_settings.tcl
}
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set_thread_count 8

set reports $build_dir/reports
set scan_stitched 1

# Targets of the round on extracted parasitics: hold repair aims at the
# level's own ECO hold margin, which leaves room for the flat run; setup is
# repaired only where it misses.
foreach {name value} [list min_clock_layer $min_route_layer cts_setup_margin_ps 0 cts_hold_margin_ps 0 \
                        eco_setup_margin_ps 5 eco_hold_margin_ps 0 \
                        fill_cells {FILLER FILLERxp5}] {
  if {![info exists $name]} {
    set $name $value
  }
}

set ::clock_tree_built 1
load_stage route {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/${design}_route_$corner.spef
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
puts $summary [format "%-24s setup below %.1f ps, hold below %.1f ps" "round targets" 0.0 $eco_hold_margin_ps]
write_slack $summary "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc worst {kind} {
  set value 1e9
  foreach corner {ss ff} {
    set value [expr {min($value, [sta::worst_slack $kind -scene $corner])}]
  }
  return $value
}

# Hold is judged in both scan modes, as the repair treats it
proc worst_hold {} {
  set value 1e9
  foreach mode {0 1} {
    set_case_analysis $mode [get_ports scan_en]
    set value [expr {min($value, [worst -min])}]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $value
}

set repair_setup [expr {[worst -max] < 0}]
set repair_hold  [expr {[worst_hold] < $eco_hold_margin_ps}]

# Inputs that reach logic with no buffer between
# The stitched scan inputs of a block have no port buffer from placement,
# since the RTL leaves them open there, and only a hold buffer stood in
# for one. Each such port gets a buffer in the round.
proc bare_input_ports {} {
  set block [ord::get_db_block]
  set bare {}
  foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}
set bare_inputs [bare_input_ports]

# Violations that the router left are routed again in the round
set handle [open $reports/route_drc.rpt]
set route_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts $summary [format "%-24s %8d" "router violations" $route_violations]
puts $summary [format "%-24s %8d" "unbuffered inputs" [llength $bare_inputs]]

# A database that meets its targets passes unchanged, with the route
# stage's parasitics as the final ones
if {!$repair_setup && !$repair_hold && $route_violations == 0 && [llength $bare_inputs] == 0} {
  puts "eco: targets met, database unchanged"
  puts $summary "no repair: targets met"
  close $summary
  save_stage eco
  foreach corner {ss ff tt} {
    file copy -force $build_dir/${design}_route_$corner.spef $build_dir/${design}_$corner.spef
  }
  exit
}

# The clock network stays as routed: its nets and tree buffers are kept
# from repair, and its sinks (registers, clock gates, macros) are kept from
# setup repair. A resized register would otherwise lose its clock wires
# with the rest of its nets. Hold repair cannot buffer a net whose loads
# are all kept, so the sinks are released for it; it only adds buffers.
set clock_nets {}
set clock_insts {}
set clock_sinks {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
}
if {[llength $pending] == 0} {
  error "eco: no clock net found from the clock ports"
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      dict set clock_insts [$inst getName] $inst
    } else {
      dict set clock_sinks [$inst getName] $inst
    }
    # Buffers, inverters and clock gates pass the clock on
    if {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
foreach objects [list $clock_nets $clock_insts $clock_sinks] {
  dict for {name object} $objects {
    $object setDoNotTouch 1
  }
}
puts "eco: [dict size $clock_nets] clock nets, [dict size $clock_insts] tree cells and [dict size $clock_sinks] sinks kept"
puts $summary [format "%-24s %8d nets %8d cells %8d sinks" "clock network kept" \
  [dict size $clock_nets] [dict size $clock_insts] [dict size $clock_sinks]]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Port buffers
# Each buffer takes every load of its port's net and starts at the pin,
# moved into the core, for legalization to place
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster $port_buffer]
foreach bterm $bare_inputs {
  set net    [$bterm getNet]
  set name   [string map {\[ _ \] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  set output [odb::dbNet_create $block port_buffered_$name]
  # A kept clock sink (a scan flop on scan_en) is released for the move
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $inst setDoNotTouch $kept
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output

  set box [$bterm getBBox]
  set width  [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$bterm getName] buffered by [$buffer getName]"
}
if {[llength $bare_inputs]} {
  set repair_setup [expr {[worst -max] < 0}]
  set repair_hold  [expr {[worst_hold] < $eco_hold_margin_ps}]
}

# A level can keep setup repair to sizing and Vt swaps. Rebuffering builds
# its trees from global routes, and on the routed top it stopped at a
# route that reached one of a net's two pins (RSZ-0074).
set setup_moves {}
if {[info exists eco_setup_sizing_only] && $eco_setup_sizing_only} {
  set setup_moves {-skip_buffering -skip_gate_cloning}
}
if {$repair_setup} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffer_removal {*}$setup_moves
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
dict for {name object} $clock_sinks {
  $object setDoNotTouch 0
}
if {$repair_hold} {
  repair_hold $eco_hold_margin_ps 0
}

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
# stubs to the old pin places. A clock net among them stops the round.
set changed {}
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr cells_changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      if {[dict exists $clock_nets [$net getName]]} {
        error "eco: clock net [$net getName] changed at [$inst getName]"
      }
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
puts "eco: $cells_changed cells new, resized or moved; [dict size $changed] nets rerouted"
puts $summary [format "%-24s %8d cells %8d nets" "changed" $cells_changed [dict size $changed]]

# The full route met its layers without overflow, and the few nets of a
# round can leave some at the top's crowded port bands, which the detailed
# router then clears. Its violations are counted below.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# The kept network is released again
foreach objects [list $clock_nets $clock_insts] {
  dict for {name object} $objects {
    $object setDoNotTouch 0
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_clock_layer

# Routing again from the guides with every signal wire removed is slower
# than routing the changed nets alone, but the router can stop on a pin
# without an access point on a net that the round did not touch. Such a net
# loses its wires and the router runs again; a fourth stop, or a level
# that asks for it, removes every signal wire.
proc destroy_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: every signal wire removed, routing from the guides"
}
if {![info exists eco_reroute]} {
  set eco_reroute changed
}
if {$eco_reroute eq "all"} {
  destroy_signal_wires
}
set rerouted_all [expr {$eco_reroute eq "all"}]
# The round's router keeps the level's bound on iterations, or a bound of
# its own from the ECO settings
set route_limit {}
if {[info exists eco_route_end_iteration]} {
  set route_limit [list -droute_end_iter $eco_route_end_iteration]
} elseif {[info exists route_end_iteration]} {
  set route_limit [list -droute_end_iter $route_end_iteration]
}
for {set attempt 1} {1} {incr attempt} {
  set log $reports/eco_route_$attempt.log
  if {![catch {tee -file $log [list detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$route_limit]} message]} {
    break
  }
  set handle [open $log]
  set found [regexp {Pin (\S+) does not have access point} [read $handle] -> pin_name]
  close $handle
  if {!$found || $rerouted_all} {
    error "eco: detailed_route failed: $message"
  }
  # Database names keep the escaped brackets that the router prints
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ ""} $pin_name]]
  }
  if {$attempt <= 3 && $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
    puts "eco: $pin_name has no access point, its net [[$iterm getNet] getName] is routed again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  } else {
    destroy_signal_wires
    set rerouted_all 1
  }
}
puts $summary [format "%-24s %8s" "rerouted" [expr {$rerouted_all ? "all nets" : "changed nets"}]]
set antenna_count [check_antennas -report_file $reports/eco_antennas.rpt]
set handle [open $reports/eco_drc.rpt]
set eco_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

check_legal eco
save_stage eco

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_and_annotate $design
write_slack $summary "after round"
puts $summary [format "%-24s %8d" "router violations" $eco_violations]
puts $summary [format "%-24s %8d" "antenna violations" $antenna_count]
close $summary
puts [exec cat $reports/eco_summary.rpt]
