# ============================================================================
# input_transitions.tcl : transitions at the partition input pins
# ============================================================================
#
# LEVEL=vai_top [STAGE=final] OUT=file [LIMIT=ps] openroad -exit -no_splash -no_init scripts/input_transitions.tcl
#
# A bar: every partition input pin of every instance, clk left out, must
# have at most the partition views' upper input transition T at SS
# (flow/vai_partition/views_settings.tcl), at which those views take their
# setup checks. LIMIT gives another bar, as for the bar's own test.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/$level/settings.tcl

proc fail {message} {
  puts "TRANSITIONS FAIL: $message"
  exit 1
}

set stage final
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
}
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
  fail "OUT names no output file"
}
set out $::env(OUT)

# The final stage reads the extraction of the ECO round, any other stage
# the extraction written under its own name
set database [stage_file $stage]
set spef     $build_dir/${design}_ss.spef
if {$stage ne "final"} {
  set spef $build_dir/${design}_${stage}_ss.spef
}
foreach file [list $database $spef {*}[block_libs ss] {*}[block_lefs]] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# ----------------------------------------------------------------------------
# Timing at SS, functional mode
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
load_stage $stage {ss}
read_spef $spef

# Limits of the report table, and the kit's default_max_transition at SS,
# which the partition view does not carry to its input pins
set thresholds {100 200 300}
set kit_limit  320
set views_settings $flow_dir/$partition/views_settings.tcl
if {![file exists $views_settings]} {
  fail "$views_settings does not exist"
}
source $views_settings
if {![info exists input_transition_max_ps]} {
  fail "$views_settings sets no input_transition_max_ps"
}
set bar $input_transition_max_ps
if {[info exists ::env(LIMIT)] && $::env(LIMIT) ne ""} {
  set bar $::env(LIMIT)
}
if {![string is double -strict $bar] || $bar <= 0} {
  fail "the bar '$bar' is not a positive transition in ps"
}

# ----------------------------------------------------------------------------
# Pins by instance
# ----------------------------------------------------------------------------

set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {![llength $instances]} {
  fail "no instance of $partition in $database"
}

# Each pin's worse edge. The SDC holds scan_en at 0 in this mode, and its
# slew and the scan inputs' are listed with the rest.
set rows       {}
set total_pins 0
foreach instance $instances {
  set pins [get_pins -quiet -of_objects [get_cells $instance] -filter "direction == input"]
  set counted 0
  foreach pin $pins {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      fail "no transition at $instance/$port (rise '$rise', fall '$fall')"
    }
    set edge rise
    set worst $rise
    if {$fall > $rise} {
      set edge fall
      set worst $fall
    }
    lappend rows [list $instance $port $worst $edge $rise $fall [get_full_name $pin]]
    incr counted
  }
  if {!$counted} {
    fail "$instance has no input pins"
  }
  incr total_pins $counted
}

# Driver of a net, pin or port
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {![llength $net]} {
    return "- -"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    set driver [lindex $drivers 0]
    return [list [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]]
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports]} {
    return [list [get_full_name [lindex $ports 0]] port]
  }
  return "- -"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc tally {rows} {
  global thresholds kit_limit bar
  set counts {}
  foreach limit [concat $thresholds $kit_limit $bar] {
    set count 0
    foreach row $rows {
      if {[lindex $row 2] > $limit} {
        incr count
      }
    }
    lappend counts $count
  }
  set worst [lindex [lsort -real -decreasing -index 2 $rows] 0]
  return [list [llength $rows] {*}$counts [lindex $worst 1] [lindex $worst 2]]
}

proc relative {file} {
  global project_dir
  return [string map [list $project_dir/ {}] $file]
}

set handle [open $out w]
puts $handle "# Generated by scripts/input_transitions.tcl from [relative $database], func mode at SS"
puts $handle "# SPEF [relative $spef], partition view [relative [lindex [block_libs ss] 0]]"
puts $handle "# Worse of rise and fall, max slew, in ps; clk left out, scan_en and scan_in counted"
puts $handle "# Bar: every pin at most T = $bar ps in every instance"
puts $handle ""
set format "%-16s %6s %6s %6s %6s %6s %6s  %-28s %8s"
puts $handle [format $format instance pins >100 >200 >300 >$kit_limit >$bar "worst pin" ps]
foreach instance $instances {
  set own [lsearch -all -inline -exact -index 0 $rows $instance]
  lassign [tally $own] pins above100 above200 above300 above_limit above_bar port worst
  puts $handle [format $format $instance $pins $above100 $above200 $above300 $above_limit $above_bar $port [format %.1f $worst]]
}
set totals [tally $rows]
lassign $totals pins above100 above200 above300 above_limit above_bar
set worst_row [lindex [lsort -real -decreasing -index 2 $rows] 0]
set worst_pin [lindex $worst_row 6]
set worst_ps  [lindex $worst_row 2]
puts $handle [format $format total $pins $above100 $above200 $above300 $above_limit $above_bar $worst_pin [format %.1f $worst_ps]]

# Scan pins, shown apart because they carry no functional data
puts $handle ""
puts $handle "# Scan pins"
set format "%-16s %-12s %8s %8s %8s"
puts $handle [format $format instance pin rise_ps fall_ps worst_ps]
foreach row $rows {
  lassign $row instance port worst edge rise fall
  if {[string match scan_* $port]} {
    puts $handle [format $format $instance $port [format %.1f $rise] [format %.1f $fall] [format %.1f $worst]]
  }
}

# Worst pins with their drivers
puts $handle ""
puts $handle "# Worst 20 pins"
set format "%-32s %-5s %8s  %-34s %s"
puts $handle [format $format pin edge ps driver cell]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 19] {
  lassign $row instance port worst edge rise fall pin
  lassign [driver_of $pin] driver cell
  puts $handle [format $format $pin $edge [format %.1f $worst] $driver $cell]
}
close $handle

puts [format "TRANSITIONS: %d partition input pins, %d above 200 ps, %d above %d ps, worst %.1f ps at %s" \
  $total_pins $above200 $above_limit $kit_limit $worst_ps $worst_pin]
if {$above_bar} {
  fail [format "%d partition input pins above T = %s ps, worst %.1f ps at %s" $above_bar $bar $worst_ps $worst_pin]
}
puts [format "TRANSITIONS PASS: every partition input pin at most T = %s ps" $bar]
