# ============================================================================
# cts.tcl : vai_top clock tree stage, then delay stages for early capture
#           registers of partition outputs, and slew and capacitance
#           repair on global routes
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
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Capture registers of partition outputs
# ----------------------------------------------------------------------------

# The partitions' port budgets count from the mean register arrival at this
# level. A register here that captures a partition output and whose clock
# comes early spends this level's share of that path's setup. Each such
# register clocked more than boundary_clock_tolerance_ps before the mean at
# SS gets a delay stage on its leaf net, one stage a round, shared by the
# early capture registers of one leaf net, until every one is within the
# tolerance or boundary_clock_rounds are spent. The stages are kept through
# repair, as the rest of the tree is. Registers that launch partition
# inputs are left alone: the rebudgeted constraint set takes each input's
# -max from this level's latest arrival plus 20 ps, and a later launch
# clock would spend that. A trial that also delayed them (318 of 848
# boundary registers early, 34 stages) left rst_n of u_partition_se 42 ps
# of setup short of its budget view at the placement estimate, from a
# reset register clocked 21 ps after the mean (runs/top_route.rst,
# section 16). Scan outputs are left out: their paths run through lockup
# latches in shift mode.
proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal] == $output} {
      return $iterm
    }
  }
  return NULL
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  return NULL
}

# Rising clock arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
  sta::worst_slack -max
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene] && $scene eq $corner} {
        lappend values [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $values]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# Flops whose data comes from a block's data output, by their names
proc capture_registers {block_names} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $block_names} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL"} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if {[string match scan_* $name]} {
        continue
      }
      foreach end [get_fanout -from [get_pins [$inst getName]/$name] -endpoints_only -flat] {
        set owner [[sta::sta_to_db_pin $end] getInst]
        if {$owner ne "NULL" && [regexp {^(DFF|SDF)} [[$owner getMaster] getName]]} {
          dict set found [$owner getName] capture
        }
      }
    }
  }
  return $found
}

# One delay stage between a leaf net and some of its registers, beside the
# first of them
proc add_boundary_stage {net master name loads} {
  set block  [ord::get_db_block]
  set stage  [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] in $loads} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [pin_of $stage 0] connect $net
  [pin_of $stage 1] connect $output
  lassign [[lindex $loads 0] getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  return $stage
}

set boundary_report {}
set corner ss
set clock [get_property [lindex [all_clocks] 0] name]
set registers [capture_registers [dict keys $block_views]]
set delay_master [[ord::get_db] findMaster ${boundary_clock_buffer}_ASAP7_75t_[lindex $vt_tags 0]]
lappend boundary_report [format "%d registers capture a partition output" [dict size $registers]]
set boundary_stages {}
lappend boundary_report [format "%-6s %8s %9s %6s %7s" round mean earliest early stages]
for {set round 1} {1} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock $corner]
  set early {}
  set earliest ""
  set count 0
  dict for {name kind} $registers {
    set inst  [$block findInst $name]
    set iterm [clock_iterm $inst]
    set time  [pin_arrival [get_pins $name/[[$iterm getMTerm] getName]] $corner]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
    if {$time < $mean - $boundary_clock_tolerance_ps} {
      dict lappend early [[$iterm getNet] getName] $inst
      incr count
    }
  }
  set stages [expr {$round > $boundary_clock_rounds ? 0 : [dict size $early]}]
  lappend boundary_report [format "%-6d %8.1f %9.1f %6d %7d" $round $mean $earliest $count $stages]
  if {$stages == 0} {
    break
  }
  set index 0
  dict for {net_name insts} $early {
    lappend boundary_stages [add_boundary_stage [$block findNet $net_name] $delay_master \
                               boundary_clock_${round}_$index $insts]
    incr index
  }
  detailed_placement
}
set handle [open $reports/cts_boundary_clocks.rpt w]
puts $handle "# Capture registers of partition outputs against the mean register arrival\
  at $corner, in ps; tolerance $boundary_clock_tolerance_ps ps"
puts $handle [join $boundary_report "\n"]
close $handle
puts [exec cat $reports/cts_boundary_clocks.rpt]

# ----------------------------------------------------------------------------
# Slew and capacitance repair on global routes
# ----------------------------------------------------------------------------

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

# The boundary stages are kept from here on, once their supplies are
# connected: global_connect skips a cell marked do-not-touch
foreach stage $boundary_stages {
  $stage setDoNotTouch 1
}
save_stage cts
puts [exec cat $reports/cts_summary.rpt]
