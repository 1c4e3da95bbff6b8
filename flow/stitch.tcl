# ============================================================================
# stitch.tcl : scan chains stitched by placement location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/checks.tcl
set_thread_count 2

set reports $build_dir/reports

# The plan's bound on chain length holds at both levels
if {![info exists scan_max_length]} {
  set scan_max_length 1500
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc centre_of {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_iterm {object} {
  return [expr {[$object getObjectType] == $::odb::dbITermObj}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set name  "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net   [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Ports of one bus, by bit
proc bus_ports {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp [format {^%s\[(\d+)\]$} $base] [$bterm getName] -> bit]} {
      lappend found [list $bit $bterm]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# The net that an input port reaches past its port buffers
proc port_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![is_iterm $loads] || ![is_buffer [$loads getInst]]} {
      return $net
    }
    set net [net_of [signal_pin [$loads getInst] OUTPUT]]
  }
}

# A net left without loads loses its tie cell, then the net itself
proc drop_if_unloaded {net} {
  if {$net eq "NULL" || [llength [loads_of $net]]} {
    return
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_iterm $driver]} {
    if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# Drive an output port from a net. A port buffer in front of the port is
# kept and fed from the net, and the constant that fed it is removed.
# Otherwise the port gets a buffer of its own beside the driver, as
# buffer_ports gives every other output.
proc drive_port {bterm net index} {
  global port_buffer
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set driver [driver_of $old]
    if {$driver ne "NULL" && [is_iterm $driver] && [is_buffer [$driver getInst]] \
        && [llength [loads_of $old]] == 1} {
      set input [signal_pin [$driver getInst] INPUT]
      set fed   [$input getNet]
      $input disconnect
      $input connect $net
      drop_if_unloaded $fed
      return
    }
    $bterm disconnect
    drop_if_unloaded $old
  }

  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_buffer_$index]
  [signal_pin $buffer INPUT] connect $net
  set output [odb::dbNet_create $block scan_out_buffered_$index]
  [signal_pin $buffer OUTPUT] connect $output
  $bterm connect $output
  place_beside $buffer [centre_of [driver_of $net]]
  return $buffer
}

# Rough place inside the core, for detailed_placement to legalize
proc place_beside {inst point} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  lassign $point x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A flop whose D comes straight from an input port, past port buffers, is
# the first stage of whatever samples that port
proc samples_port {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {![is_iterm $driver]} {
      return 1
    }
    if {![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[signal_pin [$driver getInst] INPUT] getNet]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Ordering by location
# ----------------------------------------------------------------------------

# Points are {name x y}. A stripe is walked along the long axis in columns,
# up one column and down the next, with columns as wide as the mean spacing
# of its points allows.
proc walk_stripe {points along across forward} {
  if {[llength $points] < 2} {
    return $points
  }
  set a_values [lmap point $points {lindex $point $along}]
  set b_values [lmap point $points {lindex $point $across}]
  set a_min [tcl::mathfunc::min {*}$a_values]
  set a_max [tcl::mathfunc::max {*}$a_values]
  set b_min [tcl::mathfunc::min {*}$b_values]
  set b_max [tcl::mathfunc::max {*}$b_values]
  set area  [expr {max(($a_max - $a_min) * ($b_max - $b_min), 1.0)}]
  set width [expr {max(sqrt(3.0 * $area / [llength $points]), 0.5)}]

  set keyed {}
  foreach point $points {
    set a [lindex $point $along]
    set b [lindex $point $across]
    set column [expr {int((($forward ? $a - $a_min : $a_max - $a)) / $width)}]
    set rise   [expr {$column % 2 ? $b_max - $b : $b - $b_min}]
    lappend keyed [list $column $rise $point]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Chains in anchor order up to a split, and the flops in long-axis order up
# to their total, go to the low side; the rest go to the high side
proc split_sides {by_anchor sorted chains split} {
  set low_count 0
  foreach index [lrange $by_anchor 0 [expr {$split - 1}]] {
    incr low_count [lindex $chains $index 2]
  }
  return [list \
    low  [lrange $by_anchor 0 [expr {$split - 1}]] [lrange $sorted 0 [expr {$low_count - 1}]] \
    high [lrange $by_anchor $split end]            [lrange $sorted $low_count end]]
}

# Each chain runs out from its ports along one stripe of its side of the
# block and back along the next. Chains are {start end size}, with start and
# end as {x y}. The block is split across its long axis where that makes
# the outward runs shortest. Returns the points of each chain in order.
proc order_chains {points chains} {
  set die    [[ord::get_db_block] getDieArea]
  set along  [expr {[$die dx] >= [$die dy] ? 1 : 2}]
  set across [expr {3 - $along}]

  # Anchor of a chain: midway between its ends, {index along across}
  set anchors {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] start end
    lappend anchors [list $index \
      [expr {([lindex $start [expr {$along - 1}]] + [lindex $end [expr {$along - 1}]]) / 2.0}] \
      [expr {([lindex $start [expr {$across - 1}]] + [lindex $end [expr {$across - 1}]]) / 2.0}]]
  }
  set by_anchor [lmap entry [lsort -real -index 1 $anchors] {lindex $entry 0}]
  set sorted    [lsort -real -index $along $points]

  # Split with the least run out to the far ends
  set best_cost  ""
  set best_split 0
  for {set split 0} {$split <= [llength $chains]} {incr split} {
    set cost 0.0
    foreach {side members group} [split_sides $by_anchor $sorted $chains $split] {
      if {![llength $members] || ![llength $group]} {
        continue
      }
      set far [lindex $group [expr {$side eq "low" ? 0 : "end"}] $along]
      foreach index $members {
        set cost [expr {$cost + 2.0 * abs($far - [lindex $anchors $index 1])}]
      }
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost  $cost
      set best_split $split
    }
  }

  set ordered [lrepeat [llength $chains] {}]
  foreach {side members group} [split_sides $by_anchor $sorted $chains $best_split] {
    set outward [expr {$side eq "high"}]

    # Chains take stripes in the order of their anchors across the block
    set members [lmap entry [lsort -real -index 2 [lmap index $members {lindex $anchors $index}]] {lindex $entry 0}]
    set group   [lsort -real -index $across $group]
    set first 0
    foreach index $members {
      lassign [lindex $chains $index] start end size
      set stripes [lrange $group $first [expr {$first + $size - 1}]]
      incr first $size
      set half  [expr {($size + 1) / 2}]
      set lower [lrange $stripes 0 [expr {$half - 1}]]
      set upper [lrange $stripes $half end]
      if {[lindex $start [expr {$across - 1}]] <= [lindex $end [expr {$across - 1}]]} {
        set out  $lower
        set back $upper
      } else {
        set out  $upper
        set back $lower
      }
      lset ordered $index [concat \
        [walk_stripe $out  $along $across $outward] \
        [walk_stripe $back $along $across [expr {!$outward}]]]
    }
  }
  return $ordered
}

# Stripes bend round outliers, such as flops in a channel, with long jumps.
# Reversing any stretch of the chain that shortens it removes most of them.
proc untangle {start points end} {
  set xs [concat [lindex $start 0] [lmap point $points {lindex $point 1}] [lindex $end 0]]
  set ys [concat [lindex $start 1] [lmap point $points {lindex $point 2}] [lindex $end 1]]
  set last [llength $points]

  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set ax [lindex $xs [expr {$i - 1}]]
      set ay [lindex $ys [expr {$i - 1}]]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs [expr {$j + 1}]]
        set dy [lindex $ys [expr {$j + 1}]]
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy)
                        - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 1e-6} {
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set points [lreplace $points [expr {$i - 1}] [expr {$j - 1}] \
                        {*}[lreverse [lrange $points [expr {$i - 1}] [expr {$j - 1}]]]]
          set bx [lindex $xs $i]
          set by [lindex $ys $i]
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          incr improved
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $points
}

proc wire_length {start points end} {
  set total 0.0
  lassign $start x y
  foreach point [concat [list [list - {*}$start]] $points [list [list - {*}$end]]] {
    lassign $point name next_x next_y
    set total [expr {$total + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $total
}

# Balanced sizes for a total over a number of chains
proc balanced {total count} {
  set sizes {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sizes [expr {$total / $count + ($index < $total % $count)}]
  }
  return $sizes
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db [stage_file place]
set block [ord::get_db_block]

set scan_in  [bus_ports scan_in]
set scan_out [bus_ports scan_out]
set chain_count [llength $scan_in]
if {$chain_count == 0 || [llength $scan_out] != $chain_count} {
  error "stitch: [llength $scan_in] scan_in and [llength $scan_out] scan_out ports"
}
if {[info exists scan_chains] && $scan_chains != $chain_count} {
  error "stitch: settings ask for $scan_chains chains, the ports give $chain_count"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set points {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    error "stitch: [$inst getName] is a $master, not a scan flop"
  }
  if {![string match SDF* $master]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "stitch: SI of [$inst getName] is already connected"
  }
  lappend points [list [$inst getName] {*}[centre_of $inst]]
}
set flop_count [llength $points]
puts "stitch: $flop_count scan flops, $chain_count chains"

# ----------------------------------------------------------------------------
# Chain ends and sizes
# ----------------------------------------------------------------------------

# At the top, chain k enters the partition chain that the RTL hands scan_in[k]
set blocks {}
set chains {}
if {[info exists partition]} {
  set lengths [dict create]
  set handle [open $project_dir/build/$partition/scan_chains.txt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+length\s+(\d+)\s+parity\s+(\d+)} $line -> index length parity]} {
      dict set lengths $index [list $length $parity]
    }
  }
  close $handle

  set block_flops 0
  foreach bterm $scan_in {
    set entry ""
    foreach iterm [loads_of [port_input_net $bterm]] {
      if {[is_iterm $iterm]
          && [[[$iterm getInst] getMaster] getName] eq $partition
          && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
        set entry [list [$iterm getInst] $index]
      }
    }
    if {$entry eq ""} {
      error "stitch: [$bterm getName] reaches no scan input of a $partition"
    }
    lassign $entry inst index
    if {![dict exists $lengths $index]} {
      error "stitch: $partition has no chain $index in its scan_chains.txt"
    }
    lappend blocks [list $inst $index {*}[dict get $lengths $index]]
    incr block_flops [lindex [dict get $lengths $index] 0]
  }

  # Top segments make up the difference, so whole chains are balanced
  set totals [balanced [expr {$flop_count + $block_flops}] $chain_count]
  foreach bterm $scan_in total $totals entry $blocks {
    lassign $entry inst index length
    set size [expr {$total - $length}]
    if {$size < 1} {
      error "stitch: no top flops left for [$bterm getName]"
    }
    set entry_pin [$inst findITerm "scan_in\[$index\]"]
    lappend chains [list [centre_of $bterm] [centre_of $entry_pin] $size]
  }
} else {
  set totals [balanced $flop_count $chain_count]
  foreach bterm_in $scan_in bterm_out $scan_out size $totals {
    lappend chains [list [centre_of $bterm_in] [centre_of $bterm_out] $size]
  }
}
if {[lindex $totals 0] > $scan_max_length} {
  error "stitch: chains of [lindex $totals 0] flops, over $scan_max_length"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

set ordered {}
foreach order [order_chains $points $chains] chain $chains {
  lassign $chain start end
  lappend ordered [untangle $start $order $end]
}

# No chain or top segment ends on a flop that samples a port, such as the
# first reset stage: the flop before it changes place with it. At the top
# the segment's last flop would otherwise feed the lock-up latch.
for {set index 0} {$index < $chain_count} {incr index} {
  set order [lindex $ordered $index]
  set last [expr {[llength $order] - 1}]
  set position $last
  while {$position >= 0 && [samples_port [$block findInst [lindex $order $position 0]]]} {
    incr position -1
  }
  if {$position < 0} {
    error "stitch: every flop of chain $index samples a port"
  }
  if {$position != $last} {
    set swap [lindex $order $position]
    lset order $position [lindex $order $last]
    lset order $last $swap
    lset ordered $index $order
    puts "stitch: chain $index ends on [lindex $swap 0] in place of [lindex $order $position 0]"
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set vt        [lindex $vt_tags 0]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt]
set latches {}
set buffers {}
set records {}
set summary {}
set wire_total  0.0
set named_total 0.0

for {set index 0} {$index < $chain_count} {incr index} {
  set order [lindex $ordered $index]
  lassign [lindex $chains $index] start end size
  set net [port_input_net [lindex $scan_in $index]]
  set elements {}
  set inversions 0

  foreach point $order {
    set flop [$block findInst [lindex $point 0]]
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN]]
    lappend elements [list flop [$flop getName] [[$flop getMaster] getName]]
    incr inversions
  }
  set length [llength $order]

  # At the top, a lock-up latch open while clk is low hands the segment to
  # the partition chain half a cycle late, so the partition's own clock
  # latency cannot eat into hold across the boundary
  if {[info exists partition]} {
    lassign [lindex $blocks $index] inst block_index block_length block_parity
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    set net [net_of [$latch findITerm Q]]

    set entry_pin [$inst findITerm "scan_in\[$block_index\]"]
    set old [$entry_pin getNet]
    $entry_pin disconnect
    drop_if_unloaded $old
    $entry_pin connect $net

    place_beside $latch $end
    lappend latches $latch
    lappend elements [list latch [$latch getName] [$latch_master getName]]
    lappend elements [list block [$inst getName] $partition "scan_in\[$block_index\]" "scan_out\[$block_index\]"]

    set net [net_of [$inst findITerm "scan_out\[$block_index\]"]]
    incr length $block_length
    incr inversions $block_parity
  }
  set buffer [drive_port [lindex $scan_out $index] $net $index]
  if {$buffer ne ""} {
    lappend buffers $buffer
  }

  if {$length != [lindex $totals $index]} {
    error "stitch: chain $index holds $length flops, [lindex $totals $index] were planned"
  }
  set wire  [wire_length $start $order $end]
  set named [wire_length $start [lsort -dictionary -index 0 $order] $end]
  set wire_total  [expr {$wire_total + $wire}]
  set named_total [expr {$named_total + $named}]
  lappend summary [format "chain %2d length %5d parity %d in %-12s out %-13s segment %5d wire_um %9.1f" \
    $index $length [expr {$inversions % 2}] [[lindex $scan_in $index] getName] \
    [[lindex $scan_out $index] getName] [llength $order] $wire]
  set position 0
  foreach element $elements {
    lappend records [format "%2d %5d %s" $index $position [join $element " "]]
    incr position
  }
}

# ----------------------------------------------------------------------------
# Legalization of latches and port buffers
# ----------------------------------------------------------------------------

if {[llength $latches] || [llength $buffers]} {
  detailed_placement
  check_legal stitch
}

# ----------------------------------------------------------------------------
# Chain description and report
# ----------------------------------------------------------------------------

set handle [open $build_dir/scan_chains.txt w]
puts $handle "# $design scan chains, written by flow/stitch.tcl from [file tail [stage_file place]]"
puts $handle "# chain INDEX length FLOPS parity INVERSIONS_MOD_2 in PORT out PORT segment OWN_FLOPS wire_um ESTIMATE"
puts $handle [join $summary "\n"]
puts $handle "# INDEX POSITION KIND INSTANCE MASTER \[ENTRY EXIT\]"
puts $handle [join $records "\n"]
close $handle

set handle [open $reports/stitch.rpt w]
puts $handle [join $summary "\n"]
puts $handle [format "%-36s %9d" "scan flops at this level" $flop_count]
puts $handle [format "%-36s %9d" "lock-up latches" [llength $latches]]
puts $handle [format "%-36s %9d" "scan_out port buffers added" [llength $buffers]]
puts $handle [format "%-36s %9.1f um" "scan wire, by location" $wire_total]
puts $handle [format "%-36s %9.1f um" "scan wire, in name order" $named_total]
close $handle
puts [exec cat $reports/stitch.rpt]

save_stage stitch
