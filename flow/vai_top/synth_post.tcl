# ============================================================================
# synth_post.tcl : partition instances without parameter values
# ============================================================================

# The black-boxed partition keeps the parameter values that read_slang
# elaborated (LANES, and BANKS and the genvars b and l as well), and
# OpenROAD's Verilog reader stops at a parameter list. The top instantiates
# the partition without an override, so the list is dropped once LANES is
# seen to hold its default.

set netlist $build_dir/synth.v
set lanes   2

set handle [open $netlist]
set text [read $handle]
close $handle

set pattern {vai_partition #\(([^;]*?)\)\s+(u_partition_\w+)\s+\(}
set count 0
foreach {match parameters name} [regexp -all -inline $pattern $text] {
  if {![regexp {\.LANES\((\d+)'b([01]+)\)} $parameters -> width bits] || [scan $bits %b] != $lanes} {
    error "synth_post: $name has LANES other than $lanes: $parameters"
  }
  incr count
}
if {$count != 4} {
  error "synth_post: expected 4 partition instances with parameters, found $count"
}

set text [regsub -all $pattern $text {vai_partition \2 (}]
set handle [open $netlist.tmp w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist.tmp $netlist
puts "synth_post: parameter lists dropped from $count partition instances"
