# ============================================================================
# flat_timing.tcl : partition port slack, budgeted against flat
# ============================================================================
#
# Usage: env SESSION=budget|flat MODE=func|shift CORNER=ss|ff [STAGE=final|place]
#          [PARTITION_NETLIST= PARTITION_SPEF= TOP_NETLIST= TOP_SPEF= BUDGET= OUT=
#          PARTITION_SDC_DIR=]
#          sta -no_splash -exit scripts/flat_timing.tcl
#        env SESSION=export LEVEL=vai_partition|vai_top CORNER=ss|ff STAGE=place
#          openroad -no_init -exit scripts/flat_timing.tcl
#        (inputs at final: build/LEVEL/final.v and build/LEVEL/LEVEL_CORNER.spef;
#        at place: OUT/LEVEL.v and OUT/LEVEL_CORNER.spef, which the export
#        session writes from build/LEVEL/place.odb with the placement estimate.
#        The budget session writes OUT/budget_MODE_CORNER.txt, which the flat
#        session reads. The flat session writes OUT/flat_MODE_CORNER.txt and
#        its worst paths in OUT/paths_MODE_CORNER.rpt. OUT is
#        build/flat_timing/STAGE. The budget session reads
#        PARTITION_SDC_DIR/vai_partition_MODE.sdc, constraints/ by default.)

set session [expr {[info exists ::env(SESSION)] ? $::env(SESSION) : ""}]
set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
if {$session ni {export budget flat} || $corner ni {ss ff} || $stage ni {final place}} {
  error "flat_timing: SESSION export|budget|flat, CORNER ss|ff, STAGE final|place"
}

switch $session {
  export { set level $::env(LEVEL) }
  budget { set level vai_partition }
  flat   { set level vai_top }
}
# The flow setup takes its level from the environment
set ::env(LEVEL) $level
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$project_dir/build/flat_timing/$stage"}]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Placement export
# ----------------------------------------------------------------------------

if {$session eq "export"} {
  source $flow_dir/$level/settings.tcl
  set_thread_count 4
  load_stage place [list $corner]
  estimate_parasitics -placement -spef_file $out_dir/${level}_$corner.spef

  # Taps, fillers and decaps have no timing model and no signal pin
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 && [$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $out_dir/$level.v
  puts "flat_timing: $out_dir/$level.v and $out_dir/${level}_$corner.spef from [stage_file place]"
  exit
}

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
if {$mode ni {func shift}} {
  error "flat_timing: MODE func|shift"
}
set instances {u_partition_sw u_partition_nw u_partition_se u_partition_ne}

proc input_file {name default} {
  set file [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file isfile $file] || [file size $file] == 0} {
    error "flat_timing: no $name $file"
  }
  return $file
}

if {$stage eq "final"} {
  set source_dir $project_dir/build/LEVEL
  set netlist    final.v
} else {
  set source_dir $out_dir
  set netlist    LEVEL.v
}
proc source_file {level name} {
  return [string map [list LEVEL $level] $::source_dir/$name]
}

set partition_netlist [input_file PARTITION_NETLIST [source_file vai_partition $netlist]]
set partition_spef    [input_file PARTITION_SPEF [source_file vai_partition LEVEL_$corner.spef]]
if {$session eq "flat"} {
  set top_netlist [input_file TOP_NETLIST [source_file vai_top $netlist]]
  set top_spef    [input_file TOP_SPEF [source_file vai_top LEVEL_$corner.spef]]
  set budget_file [input_file BUDGET $out_dir/budget_${mode}_$corner.txt]
}

# ----------------------------------------------------------------------------
# Liberty and netlists
# ----------------------------------------------------------------------------

# The kit's timing groups on output ports, the SRAM views read for every
# corner and the RVT exclusive-or cells whose FF arcs differ
suppress_msg 1212 1140 1111
foreach file [concat [stdcell_libs $corner] [macro_libs]] {
  read_liberty $file
}

if {$session eq "budget"} {
  read_verilog $partition_netlist
  link_design vai_partition
} else {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design vai_top
  foreach instance $instances {
    if {[get_property [get_cells $instance] ref_name] ne "vai_partition"} {
      error "flat_timing: $instance is not a vai_partition"
    }
  }
}

# Taps, fillers and decaps have no Liberty and no pins, every other cell
# must be real logic
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"
      && [llength [get_pins -quiet -of_objects $cell]] > 0} {
    puts "flat_timing: [get_full_name $cell] ([get_property $cell ref_name]) has no Liberty"
    incr black_boxes
  }
}
if {$black_boxes > 0} {
  error "flat_timing: $black_boxes cells have no timing model"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The placement stage has ideal clocks, the routed netlists a built tree
set ::clock_tree_built [expr {$stage eq "final"}]

if {$session eq "budget"} {
  set sdc_dir [expr {[info exists ::env(PARTITION_SDC_DIR)] ? $::env(PARTITION_SDC_DIR) : "$project_dir/constraints"}]
  set sdc_file $sdc_dir/vai_partition_$mode.sdc
  if {![file isfile $sdc_file]} {
    error "flat_timing: no partition constraints $sdc_file"
  }
  read_sdc_strict [list $sdc_file]
  puts "flat_timing: partition constraints $sdc_file"
} else {
  read_sdc_strict [list $project_dir/constraints/vai_top_$mode.sdc]

  # The top's port delays are taken from the mean arrival of every register
  # in view, which here is mostly partition registers, so paths from and to
  # top ports get groups of their own and are kept out of the flat judgement
  group_path -name top_inputs -from [all_inputs -no_clocks]
  group_path -name top_outputs -to [all_outputs]

  # The partition constraints give the typical-only SRAM views twice the
  # margin, and the flat run keeps it so that both sides see the same cells
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$session eq "budget"} {
  read_spef $partition_spef
} else {
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
}

# A driver may go without parasitics when it drives nothing, or when it is
# on the ideal clock network of the placement stage, which the estimate
# leaves out
proc load_count {pin} {
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  set count 0
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr count
      }
    }
    $pins finish
  }
  return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed 0
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "flat_timing: no pin $name"
  }
  if {[load_count $pin] == 0 || ($stage eq "place" && [llength [get_property $pin clocks]] > 0)} {
    continue
  }
  lappend missing $name
}
puts "flat_timing: $listed drivers without full parasitics, [llength $missing] of them with loads off the clock network"
if {[llength $missing] > 0} {
  error "flat_timing: no parasitics on [llength $missing] driven nets: [lrange $missing 0 9]"
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

# Worst setup and hold slack of the paths through a port's bits, in ps;
# "-" where no path goes through them
proc port_slack {pins} {
  set slacks {}
  foreach side {max min} {
    set worst ""
    foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
      set slack [expr {[$path_end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  }
  return $slacks
}

# Bits of each port of the partition, in port order
proc port_bits {objects prefix} {
  set bits {}
  foreach object $objects {
    set name [string range [get_full_name $object] [string length $prefix] end]
    dict lappend bits [regsub {\[\d+\]$} $name ""] $object
  }
  return $bits
}

proc worst {side} {
  return [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

set header "# Generated by scripts/flat_timing.tcl: mode $mode, corner $corner, stage $stage"

if {$session eq "budget"} {
  set table $out_dir/budget_${mode}_$corner.txt
  set handle [open $table w]
  puts $handle $header
  set count 0
  dict for {name ports} [port_bits [get_ports *] ""] {
    set direction [get_property [lindex $ports 0] direction]
    puts $handle [format "%-16s %-6s %10s %10s" $name $direction {*}[port_slack $ports]]
    incr count
  }
  close $handle
  puts "flat_timing: budget of $count ports in $table"
  puts "flat_timing: partition worst setup [worst max] ps, hold [worst min] ps"
  exit
}

set budget {}
set handle [open $budget_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name direction setup hold]} {
    dict set budget $name [list $direction $setup $hold]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set table $out_dir/flat_${mode}_$corner.txt
set handle [open $table w]
puts $handle $header
puts $handle [format "%-16s %-16s %-6s %12s %12s %12s %12s" \
  instance port dir budget_setup flat_setup budget_hold flat_hold]
set rows 0
set negative {}
set below {}
foreach instance $instances {
  dict for {name pins} [port_bits [get_pins $instance/*] $instance/] {
    if {![dict exists $budget $name]} {
      error "flat_timing: $instance/$name has no budget"
    }
    lassign [dict get $budget $name] direction budget_setup budget_hold
    lassign [port_slack $pins] flat_setup flat_hold
    puts $handle [format "%-16s %-16s %-6s %12s %12s %12s %12s" \
      $instance $name $direction $budget_setup $flat_setup $budget_hold $flat_hold]
    incr rows
    foreach {flat_value budget_value side} [list $flat_setup $budget_setup setup $flat_hold $budget_hold hold] {
      if {$flat_value eq "-"} {
        continue
      }
      if {$flat_value < 0} {
        lappend negative "$instance/$name $side"
      }
      if {$budget_value ne "-" && $flat_value < $budget_value} {
        lappend below "$instance/$name $side"
      }
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Worst slack, internal paths and top ports apart
# ----------------------------------------------------------------------------

proc is_port {pin} {
  return [expr {$pin ne "NULL" && [$pin is_top_level_port]}]
}

# Worst slack of each kind of group in ps, "-" where it has no path. A path
# from the clk port as data is in no top group, so every internal worst is
# checked for a port at either end.
proc group_worst {side} {
  set worst [dict create internal "" top ""]
  foreach group [sta::path_group_names] {
    set kind [expr {$group in {top_inputs top_outputs} ? "top" : "internal"}]
    # An unknown group name reads as every group, hence the list and the count
    set path_ends [find_timing_paths -path_delay $side -group_path_count 1 -path_group [list $group]]
    if {[llength $path_ends] > 1} {
      error "flat_timing: [llength $path_ends] worst paths for group $group"
    }
    foreach path_end $path_ends {
      set start [get_property $path_end startpoint]
      set end   [get_property $path_end endpoint]
      if {$kind eq "internal" && ([is_port $start] || [is_port $end])} {
        error "flat_timing: group $group holds a top port path,\
          [get_full_name $start] to [get_full_name $end]"
      }
      set slack [expr {[$path_end slack] * 1e12}]
      set present [dict get $worst $kind]
      if {$present eq "" || $slack < $present} {
        dict set worst $kind $slack
        if {$kind eq "internal"} {
          set ::internal_group($side) $group
        }
      }
    }
  }
  dict for {kind slack} $worst {
    dict set worst $kind [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
  }
  return $worst
}

set setup [group_worst max]
set hold  [group_worst min]
if {[dict get $setup internal] eq "-" || [dict get $hold internal] eq "-"} {
  error "flat_timing: no internal path found for setup or hold"
}

puts "flat_timing: $rows instance ports in $table"
puts "flat_timing: flat worst setup [dict get $setup internal] ps, hold [dict get $hold internal] ps"
puts "flat_timing: top port paths, not judged (against the flat mean arrival):\
  worst setup [dict get $setup top] ps, hold [dict get $hold top] ps"
puts "flat_timing: [llength $below] port slacks lower in the flat run than budgeted"
puts "flat_timing: [llength $negative] port slacks negative[expr {[llength $negative] ? ": [join $negative {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Worst paths, internal and through the partition boundary
# ----------------------------------------------------------------------------

# Worst path of one group as report_checks prints it. Its slack line must
# read the figure found for it, or the report shows another path.
proc worst_path {side group figure args} {
  sta::redirect_string_begin
  set failed [catch {
    report_checks -path_delay $side -path_group [list $group] -group_path_count 1 \
      -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 {*}$args
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "flat_timing: report_checks on group $group: $message"
  }
  if {![regexp -line {^\s*(-?\d+\.\d)\s+slack \((?:MET|VIOLATED)\)\s*$} $text -> slack]} {
    error "flat_timing: no slack line in the $side path of group $group"
  }
  if {$slack ne $figure} {
    error "flat_timing: the $side path of group $group reports $slack ps, not $figure ps"
  }
  return $text
}

# Every group counts at the boundary, top port paths too, as in the table
proc boundary_worst {side pins} {
  set worst {}
  foreach group [sta::path_group_names] {
    set path_ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 \
      -path_group [list $group]]
    foreach path_end $path_ends {
      set slack [expr {[$path_end slack] * 1e12}]
      if {$worst eq {} || $slack < [lindex $worst 1]} {
        set worst [list $group $slack]
      }
    }
  }
  if {$worst eq {}} {
    error "flat_timing: no $side path through the partition boundary"
  }
  return [list [lindex $worst 0] [format %.1f [lindex $worst 1]]]
}

set boundary [get_pins [lmap instance $instances {string cat $instance/*}]]
set report $out_dir/paths_${mode}_$corner.rpt
set handle [open $report w]
puts $handle $header
foreach side {max min} check {setup hold} summary [list $setup $hold] {
  set group $::internal_group($side)
  puts $handle "\n# $check, worst internal path (group $group)\n"
  puts -nonewline $handle [worst_path $side $group [dict get $summary internal]]

  lassign [boundary_worst $side $boundary] group figure
  puts $handle "\n# $check, worst boundary path (group $group)\n"
  puts -nonewline $handle [worst_path $side $group $figure -through $boundary]
}
close $handle
puts "flat_timing: worst internal and boundary paths in $report"
