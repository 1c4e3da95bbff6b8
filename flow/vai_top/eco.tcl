# ============================================================================
# eco.tcl : vai_top ECO stage: the common round, then Vt swaps for the
#           drivers that break a slew or capacitance limit
# ============================================================================

# The common round repairs setup and hold and routes what it changed. It
# ends in a session of its own, so it runs as a child process.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
exec openroad -no_init -exit $flow_dir/eco.tcl >@ stdout 2>@ stderr

source $flow_dir/setup.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/eco_settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set_thread_count 8

set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Design rules on the round's extraction
# ----------------------------------------------------------------------------

# No stage after the tree repairs slew. The seventh build's routed top had
# four INVx2 outputs at 323 to 337 ps against 320 ps at SS, each driving a
# shared write or setup data net to the pins of all four partitions
# (runs/top_route.rst, section 9). Any new cell
# or size sends the router over the whole die again (section 8), so such a
# driver takes its SLVT twin, which has the same outline and pins, and no
# wire changes. The round's extraction stays the final one.
set ::clock_tree_built 1
load_stage eco {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/${design}_$corner.spef
}
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]

# Pins over a limit, from the checker's own report, one corner at a time.
# A line that names no pin stops the stage.
proc design_rule_pins {corner} {
  global reports
  set file $reports/eco_design_rules_$corner.rpt
  report_check_types -max_slew -max_capacitance -violators -scenes $corner > $file
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      close $handle
      error "eco: unparsed line in $file: $line"
    }
    lappend pins $pin
  }
  close $handle
  return [lsort -unique $pins]
}

proc worst_slack_both_modes {kind} {
  set value 1e9
  foreach mode {0 1} {
    set_case_analysis $mode [get_ports scan_en]
    foreach corner {ss ff} {
      set value [expr {min($value, [sta::worst_slack $kind -scene $corner])}]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $value
}

set summary [open $reports/eco_summary.rpt a]
set misses {}
foreach corner {ss ff} {
  foreach pin [design_rule_pins $corner] {
    if {$pin ni $misses} {
      lappend misses $pin
    }
  }
}
puts $summary [format "%-24s %8d pins over a slew or capacitance limit" "design rules" [llength $misses]]

# The driver of each such pin: the pin's own cell for an output, the net's
# driver for an input
set swapped {}
foreach name $misses {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: no pin $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver ""
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver [get_cells -of_objects $candidate]
  }
  if {$driver eq ""} {
    puts "eco: $name is driven by a port, which no swap reaches"
    continue
  }
  set inst [$block findInst [get_full_name $driver]]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    puts "eco: $name is driven by [$inst getName] ($master), which is kept"
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
    puts "eco: $name is driven by [$inst getName] ($master), which has no faster twin"
    continue
  }
  set twin ${base}_ASAP7_75t_SL
  if {[get_lib_cells -quiet */$twin] eq ""} {
    error "eco: no cell $twin for [$inst getName]"
  }
  if {[dict exists $swapped [$inst getName]]} {
    continue
  }
  replace_cell [$inst getName] $twin
  dict set swapped [$inst getName] [list $master $twin]
  puts "eco: [$inst getName] $master -> $twin for $name"
}

set left {}
foreach corner {ss ff} {
  foreach pin [design_rule_pins $corner] {
    if {$pin ni $left} {
      lappend left $pin
    }
  }
}
set hold [worst_slack_both_modes -min]
set setup [worst_slack_both_modes -max]
puts $summary [format "%-24s %8d cells to SLVT, %d pins left over a limit" "Vt swaps" \
  [dict size $swapped] [llength $left]]
puts $summary [format "%-24s setup WNS %8.1f   hold WNS %8.1f ps (both modes, SS and FF)" \
  "after swaps" $setup $hold]
close $summary

if {$hold < 0 || $setup < 0} {
  error "eco: the Vt swaps leave setup $setup ps and hold $hold ps"
}
if {[dict size $swapped] > 0} {
  check_legal eco
  save_stage eco
}
puts [exec cat $reports/eco_summary.rpt]
