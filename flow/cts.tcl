# ============================================================================
# cts.tcl : clock tree, timing repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set_thread_count 8

set reports $build_dir/reports
set scan_stitched 1

# Defaults for a level whose settings leave these out
foreach {name value} [list min_clock_layer $min_route_layer cts_setup_margin_ps 0 cts_hold_margin_ps 0 \
                        clock_buffers {BUFx4 BUFx8 BUFx12f} sram_clock_buffer BUFx6f sram_clock_levels 1] {
  if {![info exists $name]} {
    set $name $value
  }
}

# Both corners are loaded so that repair sees hold at FF while it fixes
# setup at SS
load_stage stitch {ss ff}
set_repair_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set vt    [lindex $vt_tags 0]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would balance SRAMs on a macro tree of their own, apart
# from the registers that feed them. Their clock pins leave the net while
# the tree is built and join the register tree afterwards.
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set clock_nets [$net getName] $net
  }
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $clock_nets [$net getName]]} {
      lappend macro_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set buffers [lmap name $clock_buffers {string cat $name _ASAP7_75t_ $vt}]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
  -sink_clustering_enable -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

proc is_clock_buffer {inst} {
  return [regexp {^BUF[0-9x]} [[$inst getMaster] getName]]
}

proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal] == $output} {
      return $iterm
    }
  }
  return NULL
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets below a root, through tree buffers only, that clock a register
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [pin_of $inst 1]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Shortest distance from a point to any pin of a net
proc distance_to {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [centre [[$iterm getInst] getBBox]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The net a number of tree buffers above a net, or the highest one reached
proc tree_parent {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_clock_buffer $driver]} {
      break
    }
    set net [[pin_of $driver 0] getNet]
  }
  return $net
}

# Each SRAM gets a clock buffer of its own beside its pins, fed from the
# tree a set number of levels above the leaf net nearest to it. One level
# matches the registers around it; each further level clocks it one tree
# stage earlier, which its 50 ps hold time needs more than its inputs need
# setup time. A root that clocks nothing but SRAMs has no tree and takes
# them back itself.
set sram_master [[ord::get_db] findMaster ${sram_clock_buffer}_ASAP7_75t_$vt]
set by_inst {}
foreach entry $macro_pins {
  lassign $entry iterm root_name
  dict lappend by_inst [[$iterm getInst] getName] $entry
}

set hung {}
set index 0
dict for {name entries} $by_inst {
  lassign [lindex $entries 0] first root_name
  set root [$block findNet $root_name]
  lassign [centre [$first getBBox]] x y

  set leaves [leaf_nets $root]
  if {![llength $leaves]} {
    foreach entry $entries {
      [lindex $entry 0] connect $root
    }
    lappend hung [format "%-44s %-32s" $name [$root getName]]
    continue
  }
  set nearest ""
  foreach net $leaves {
    set distance [distance_to $net $x $y]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set leaf $net
    }
  }
  set feed [tree_parent $leaf $sram_clock_levels]

  set buffer [odb::dbInst_create $block $sram_master sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [pin_of $buffer 0] connect $feed
  [pin_of $buffer 1] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation [expr {$x - [$sram_master getWidth]}] [expr {$y - [$sram_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend hung [format "%-44s %-32s %-32s %8.1f um" $name [$leaf getName] [$feed getName] \
    [ord::dbu_to_microns $nearest]]
  incr index
}
set handle [open $reports/cts_macro_clocks.rpt w]
puts $handle [format "%-44s %-32s %-32s %s" sram "nearest leaf" "feeding net" "distance"]
puts $handle [join $hung "\n"]
close $handle
puts [exec cat $reports/cts_macro_clocks.rpt]

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Propagated clock
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers once the tree is
# built, so the SDC is read again with the clock propagated
set ::clock_tree_built 1
read_sdc_strict $sdc_files
estimate_parasitics -placement

proc write_slack {handle label} {
  foreach corner {ss ff} {
    puts $handle [format "%-28s %-3s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" \
      $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

set summary [open $reports/cts_summary.rpt w]
write_slack $summary "tree built"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# SLVT serves setup repair as at placement, and hold buffers stay LVT
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $cts_setup_margin_ps
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The scan enable is released, so that shift paths from QN to SI get hold
# repair, which functional timing with scan_en at 0 never sees. The kit's
# hold buffers (HB) are let in for this repair alone, because they give
# more delay for their area than plain buffers.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_$vt]
repair_timing -hold -hold_margin $cts_hold_margin_ps -setup_margin $cts_setup_margin_ps
set_dont_use [get_lib_cells HB*_ASAP7_75t_$vt]
set_case_analysis 0 [get_ports scan_en]

# Hold buffers land on the driver of a short path and a long one alike, so
# setup is repaired once more with every hold buffer kept
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $cts_setup_margin_ps -skip_buffer_removal
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

detailed_placement
optimize_mirroring
check_legal cts
estimate_parasitics -placement
write_slack $summary "repaired"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constraints cts
check_supplies cts

save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach corner {ss ff} {
  puts $summary [format "%-28s %-3s mean clock arrival %8.1f ps" "tree" $corner \
    [mean_clock_arrival clk $corner]]
}
close $summary

report_cts -out_file $reports/cts_tree.rpt
tee -file $reports/cts_clock.rpt {report_clock_skew -setup -scenes {ss ff} -digits 1}
tee -append -file $reports/cts_clock.rpt {report_clock_skew -hold -scenes {ss ff} -digits 1}
foreach corner {ss ff} {
  tee -append -file $reports/cts_clock.rpt [list report_clock_latency -scenes $corner -digits 1]
}
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_utilization $reports/cts_util.rpt
set slvt_share [report_vt_share $reports/cts_vt.rpt]
puts [exec cat $reports/cts_summary.rpt]

if {$slvt_share > $max_slvt_share} {
  error "cts: SLVT is [format %.1f [expr {100 * $slvt_share}]]% of cells, limit [expr {100 * $max_slvt_share}]%"
}
