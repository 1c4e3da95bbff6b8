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
                        clock_buffers {BUFx4 BUFx8 BUFx12f} sram_clock_buffer BUFx6f sram_clock_levels 1 \
                        block_clock_buffer BUFx12f block_delay_buffer BUFx4 block_delay_stages 12 \
                        keep_clock_tree 0] {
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
# SRAM and hardened block clock pins
# ----------------------------------------------------------------------------

# The tree builder would balance SRAMs and hardened blocks on a macro tree
# of their own, together with every clock gate. Their clock pins leave the
# net while the tree is built. SRAMs join the register tree afterwards, and
# blocks get a branch of their own at the root.
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set clock_nets [$net getName] $net
  }
}

set block_names [dict keys $block_views]
set macro_pins {}
set block_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_names && $master ni $block_names} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $clock_nets [$net getName]]} {
      if {$master in $block_names} {
        lappend block_pins [list $iterm [$net getName]]
      } else {
        lappend macro_pins [list $iterm [$net getName]]
      }
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] SRAM and [llength $block_pins] block clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set buffers [lmap name $clock_buffers {string cat $name _ASAP7_75t_ $vt}]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
  -sink_clustering_enable -repair_clock_nets

# The library's slew limit lets a tree net run some 100 um, which breaks
# the clock slew limit of the sign-off. A level with a long, narrow core
# gives its tree nets a length limit of its own.
if {[info exists clock_max_wire_um]} {
  repair_clock_nets -max_wire_length $clock_max_wire_um
}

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

# ----------------------------------------------------------------------------
# Hardened block clock pins on the root
# ----------------------------------------------------------------------------

# Mean clock arrival at a block's registers after its clock pin, as the
# block's views give it for a corner. The view's clock tree paths reach
# only its earliest and latest registers, and balancing to the latest one
# clocked the top's registers 40 to 65 ps after the blocks' in flat timing.
proc view_insertion {master pin corner} {
  global block_views corner_code
  set file [dict get $block_views $master]/${master}_[dict get $corner_code $corner].clock
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {^(\S+)\s+([-0-9.]+)\s*$} $text -> clock arrival] || $clock ne $pin} {
    error "cts: no clock arrival for $master/$pin in $file"
  }
  return $arrival
}

# Rising clock arrival at a pin, midway between early and late; asking
# for the worst slack brings the arrivals up to date first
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

# Clock arrival of the blocks' registers: each pin's arrival plus the
# insertion delay of its view, averaged over the pins
proc block_register_arrival {pins corner} {
  set total 0.0
  foreach entry $pins {
    set iterm [lindex $entry 0]
    set name  [[$iterm getMTerm] getName]
    set total [expr {$total + [pin_arrival [get_pins [[$iterm getInst] getName]/$name] $corner]
                     + [view_insertion [[[$iterm getInst] getMaster] getName] $name $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# One buffer stage between a net and some of its loads, beside the net's
# driver or else the first load
proc add_stage {net master name loads} {
  set block  [ord::get_db_block]
  set stage  [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  set beside ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set beside [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] in $loads} {
      if {$beside eq ""} {
        set beside [$iterm getInst]
      }
      $iterm disconnect
      $iterm connect $output
    }
  }
  [pin_of $stage 0] connect $net
  [pin_of $stage 1] connect $output
  lassign [$beside getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  return $stage
}

# A block clocks its own registers one view insertion delay after its
# clock pin. The block pins hang on a small buffer tree of their own at the
# clock root, and the register tree on one delay stage, so that neither
# side loads the other's root much. Further stages then go in front of the
# later side until the mean register arrival at the slow corner is within
# half a stage of the blocks' registers, or has passed them.
set balance {}
if {[llength $block_pins]} {
  set corner ss
  set root   [$block findNet [lindex $block_pins 0 1]]
  set clock  [get_property [lindex [all_clocks] 0] name]
  set x 0
  set y 0
  foreach entry $block_pins {
    lassign [[lindex $entry 0] getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set count [llength $block_pins]
  set block_master [[ord::get_db] findMaster ${block_clock_buffer}_ASAP7_75t_$vt]
  set block_head   [odb::dbInst_create $block $block_master block_clock_buffer]
  set block_net    [odb::dbNet_create $block block_clock]
  $block_net setSigType CLOCK
  [pin_of $block_head 0] connect $root
  [pin_of $block_head 1] connect $block_net
  $block_head setLocation [expr {$x / $count}] [expr {$y / $count}]
  $block_head setPlacementStatus PLACED

  # A block's clock pin loads some 17 fF, so each pin has a buffer of its
  # own beside it to keep its slew low
  set index 0
  foreach entry $block_pins {
    set iterm  [lindex $entry 0]
    set buffer [odb::dbInst_create $block $block_master block_clock_buffer_$index]
    set net    [odb::dbNet_create $block block_clock_$index]
    $net setSigType CLOCK
    [pin_of $buffer 0] connect $block_net
    [pin_of $buffer 1] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found px py
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    incr index
  }

  set delay_master [[ord::get_db] findMaster ${block_delay_buffer}_ASAP7_75t_$vt]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $block_head} {
      lappend loads [$iterm getInst]
    }
  }
  set register_head [add_stage $root $delay_master clock_delay_0 $loads]

  # A stage is taken as 20 ps until one has been measured on its side.
  # Block stages repeat the block buffer, so the root's load stays the same.
  set steps [dict create registers 20.0 blocks 20.0]
  set masters [dict create registers $delay_master blocks $block_master]
  set previous ""
  for {set stage 1} {1} {incr stage} {
    detailed_placement
    estimate_parasitics -placement
    set registers [mean_clock_arrival $clock $corner]
    set blocks    [block_register_arrival $block_pins $corner]
    set gap  [expr {$blocks - $registers}]
    set side [expr {$gap >= 0 ? "registers" : "blocks"}]
    lappend balance [format "%-8d %10.1f %10.1f %10.1f" $stage $registers $blocks $gap]
    if {abs($gap) <= [dict get $steps $side] / 2 || ($previous ne "" && $side ne $previous)} {
      break
    }
    if {$stage > $block_delay_stages} {
      error "cts: $block_delay_stages delay stages leave [format %.1f $gap] ps between blocks and registers"
    }

    set head [expr {$side eq "registers" ? $register_head : $block_head}]
    set head [add_stage $root [dict get $masters $side] clock_delay_$stage [list $head]]
    if {$side eq "registers"} {
      set register_head $head
    } else {
      set block_head $head
    }
    estimate_parasitics -placement
    set later [expr {$side eq "registers" ? [mean_clock_arrival $clock $corner] : [block_register_arrival $block_pins $corner]}]
    dict set steps $side [expr {$later - ($side eq "registers" ? $registers : $blocks)}]
    set previous $side
  }
  set handle [open $reports/cts_block_balance.rpt w]
  puts $handle [format "%-8s %10s %10s %10s   (ps at %s)" stages registers blocks gap $corner]
  puts $handle [join $balance "\n"]
  close $handle
  puts [exec cat $reports/cts_block_balance.rpt]
}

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

# Where the tree is balanced against blocks, its buffers and clock gates
# are kept as built. Setup repair would otherwise swap some to SLVT and
# move their registers off the blocks' arrival and off the mean at the
# ports. Supplies are connected first, since global_connect skips them.
if {$keep_clock_tree} {
  global_connect
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ([is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]])} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "cts: $kept clock buffers and gates kept as built"
  estimate_parasitics -placement
}

# SLVT serves setup repair as at placement, and hold buffers stay LVT
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $cts_setup_margin_ps
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The kit's hold buffers (HB) are let in for hold repair alone, because
# they give more delay for their area than plain buffers
unset_dont_use [get_lib_cells HB*_ASAP7_75t_$vt]
repair_hold $cts_hold_margin_ps $cts_setup_margin_ps
set_dont_use [get_lib_cells HB*_ASAP7_75t_$vt]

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
# Arrivals at the registers, at the block pins and, by the blocks' views,
# at the blocks' registers
if {[llength $block_pins]} {
  set handle [open $reports/cts_block_clocks.rpt w]
  puts $handle [format "%-6s %-34s %6s %8s %8s %8s" corner group count min mean max]
  foreach corner {ss ff} {
    set groups [dict create registers {} "block clock pins" {} "block registers, by view" {}]
    foreach pin [all_registers -clock_pins] {
      set iterm  [sta::sta_to_db_pin $pin]
      set master [[$iterm getInst] getMaster]
      set time   [pin_arrival $pin $corner]
      if {[$master getName] in $block_names} {
        dict lappend groups "block clock pins" $time
        dict lappend groups "block registers, by view" \
          [expr {$time + [view_insertion [$master getName] [[$iterm getMTerm] getName] $corner]}]
        puts $handle [format "%-6s %-34s %6s %8.1f" $corner [get_full_name $pin] "" $time]
      } else {
        dict lappend groups registers $time
      }
    }
    dict for {group times} $groups {
      puts $handle [format "%-6s %-34s %6d %8.1f %8.1f %8.1f" $corner $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
    }
  }
  close $handle
  puts [exec cat $reports/cts_block_clocks.rpt]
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
