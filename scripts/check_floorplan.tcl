# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of one level
# ============================================================================
#
# LEVEL=vai_partition [STAGE=place] openroad -exit -no_splash scripts/check_floorplan.tcl
# CHECK_DB, FLOORPLAN_DB and PARTITION_DB name other databases, and
# CHECK_SETTINGS a file read after the level's settings.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/$level/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set stage        [env_or STAGE place]
set check_db     [env_or CHECK_DB [stage_file $stage]]
set floorplan_db [env_or FLOORPLAN_DB [stage_file floorplan]]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The floorplan stage is held to 53% within 2 points. That is about 4% of
# the placed area, so a synthesis that moves the cell count a little does
# not force a new outline before RTL freeze.
set spec_utilization  0.53
set util_tolerance    0.02
set chain_limit       1500
set pin_channel_min   4.0
set plain_channel_max 10.0
set layer_limit       [dict create vai_partition M6 vai_top M7]
# The top's strip (specification, section 5.5) and its die-area goal
set top_aspect_min    3.8
set top_aspect_max    4.2
set top_die_area_max  69000.0
set power_layer_limit [dict create vai_partition M6 vai_top M9]

set top_orientation {
  u_partition_sw R0
  u_partition_se MY
  u_partition_nw MX
  u_partition_ne R180
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set failures 0
set open_items 0

# Items listed as open: rows 'floorplan:ITEM reason' of the project's
# pending list (CHECK_PENDING names another file, and an empty value none).
# A listed item that fails is printed as OPEN and not counted; a listed item
# that passes fails, since its row must go.
set pending_file [env_or CHECK_PENDING $project_dir/signoff/pending]
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) eq ""} {
  set pending_file ""
}
set pending [dict create]
if {$pending_file ne ""} {
  if {![file exists $pending_file]} {
    puts "FAIL  pending            $pending_file does not exist"
    puts "CHECK FAIL"
    exit 1
  }
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^floorplan:(\S+)\s+(\S.*)$} $line -> item reason]} {
      dict set pending $item $reason
    } elseif {[regexp {^floorplan:} $line]} {
      puts "FAIL  pending            unparsed row '$line' in $pending_file"
      puts "CHECK FAIL"
      exit 1
    }
  }
  close $handle
}

# Copies of the globals for an item, so that an item never changes them
proc copy_globals {} {
  foreach variable [uplevel #0 {info vars}] {
    if {[info exists ::$variable] && ![array exists ::$variable]} {
      uplevel 1 [list set $variable [set ::$variable]]
    }
  }
}

# Run one item in its own scope. It returns {passed detail}, with passed 1,
# 0 or n/a, and an error inside it fails the item.
proc check {name script} {
  global failures open_items pending
  if {[catch {apply [list {} "copy_globals\n$script"]} outcome]} {
    set outcome [list 0 "could not run: [lindex [split $outcome \n] 0]"]
  }
  lassign $outcome passed detail
  if {$passed eq "n/a"} {
    set status N/A
  } elseif {$passed eq "1"} {
    set status PASS
  } else {
    set status FAIL
  }
  if {[dict exists $pending $name]} {
    if {$status eq "FAIL"} {
      set status OPEN
      append detail " (pending: [dict get $pending $name])"
      incr open_items
    } else {
      set status FAIL
      append detail " (listed as pending, but it no longer fails: remove its row)"
    }
  }
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s  %-18s %s" $status $name $detail]
}

proc summary {faults {shown 3}} {
  set text [join [lrange $faults 0 [expr {$shown - 1}]] "; "]
  if {[llength $faults] > $shown} {
    append text "; and [expr {[llength $faults] - $shown}] more"
  }
  return $text
}

# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc routing_level {layer} {
  if {$layer eq "NULL" || $layer eq ""} {
    return 0
  }
  return [$layer getRoutingLevel]
}

proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  return [$layer getRoutingLevel]
}

# Bounding box of a port's pin shapes, and the die edge it touches
proc port_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_list $box]
    }
  }
  if {![llength $boxes]} {
    return {}
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    set x0 [expr {min($x0, $a0)}]
    set y0 [expr {min($y0, $b0)}]
    set x1 [expr {max($x1, $a1)}]
    set y1 [expr {max($y1, $b1)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc port_edge {bterm} {
  set box [port_box $bterm]
  if {![llength $box]} {
    return unplaced
  }
  lassign $box x0 y0 x1 y1
  lassign [box_list [[ord::get_db_block] getDieArea]] dx0 dy0 dx1 dy1
  if {$y1 == $dy1} {
    return north
  } elseif {$y0 == $dy0} {
    return south
  } elseif {$x0 == $dx0} {
    return west
  } elseif {$x1 == $dx1} {
    return east
  }
  return inside
}

proc port_x {bterm} {
  lassign [port_box $bterm] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2}]
}

# Edge (west or east) that a macro's signal pins face once placed
proc macro_pin_edge {inst} {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  if {!$count} {
    error "[$master getName] has no signal pin shapes"
  }
  set edge [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
  if {[$inst getOrient] in {MY R180}} {
    set edge [expr {$edge eq "west" ? "east" : "west"}]
  }
  return $edge
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A net and the nets that repair buffers copy it onto
proc buffered_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set next [output_net $inst]
      if {$next ne "NULL" && $next ni $found} {
        lappend found $next
        lappend queue $next
      }
    }
  }
  return $found
}

proc scan_ports {block direction} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp [format {^scan_%s\[(\d+)\]$} $direction] [$bterm getName] -> bit]} {
      lappend ports [list $bit $bterm]
    } elseif {[$bterm getName] eq "scan_$direction"} {
      lappend ports [list 0 $bterm]
    }
  }
  return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

# Scan sinks of a net: scan inputs of scan flops, scan_out ports and the
# scan_in pins of hardened blocks, seen through buffers, inverters and
# lock-up latches
proc scan_sinks {net {depth 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[is_macro $inst] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend sinks [list block $inst $bit]
    } elseif {$depth < 8 && [regexp {^(BUF|HB|INV|DHL|DLL)} $master] && $pin in {A D}} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[scan_sinks $next [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend sinks [list port $bit]
    }
  }
  return $sinks
}

# Follow every chain from scan_in[i] to scan_out[i]. Hardened blocks add
# the length of their own chain, given by block_lengths (chain lengths in
# port order). Returns {lengths faults}.
proc trace_chains {block block_lengths} {
  set lengths {}
  set faults  {}
  set seen    [dict create]

  set index 0
  foreach bterm [scan_ports $block in] {
    set net    [$bterm getNet]
    set length 0
    while {1} {
      if {$net eq "NULL"} {
        lappend faults "chain $index is open after $length flops"
        break
      }
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        lappend faults "chain $index has [llength $sinks] scan sinks on net [$net getName]"
        break
      }
      lassign [lindex $sinks 0] kind target bit
      if {$kind eq "port"} {
        if {$target != $index} {
          lappend faults "chain $index ends at scan_out\[$target\]"
        }
        break
      } elseif {$kind eq "block"} {
        if {$bit >= [llength $block_lengths]} {
          error "no chain length for [$target getName] scan_in\[$bit\]"
        }
        incr length [lindex $block_lengths $bit]
        set net [[$target findITerm "scan_out\[$bit\]"] getNet]
      } else {
        set name [$target getName]
        if {[dict exists $seen $name]} {
          lappend faults "chain $index loops at $name"
          break
        }
        dict set seen $name $index
        incr length
        set net [output_net $target]
      }
    }
    lappend lengths $length
    incr index
  }

  set missed 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      incr missed
    }
  }
  if {$missed} {
    lappend faults "$missed scan flops on no chain"
  }
  return [list $lengths $faults]
}

proc open_block {file} {
  if {![file exists $file]} {
    error "$file does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc count_flops {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[is_flop [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Standard cells with taps (fillers aside), macros and core, in um2
proc area_figures {block} {
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells $macros $core_area]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file exists $check_db]} {
  puts "FAIL  database           $check_db does not exist"
  puts "CHECK FAIL"
  exit 1
}
read_db $check_db
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set macros [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[is_macro $inst] ? [$inst getName] : [continue]}
}]]
set macros [lmap name $macros {$block findInst $name}]
puts "check: $level, $check_db, [llength [$block getInsts]] instances, [llength $macros] macros"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

check utilization {
  lassign [area_figures $block] cells macro_area core
  set placed [expr {100.0 * ($cells + $macro_area) / $core}]
  set floorplan_block [expr {$floorplan_db eq $check_db ? $block : [open_block $floorplan_db]}]
  lassign [area_figures $floorplan_block] cells macro_area core
  set value [expr {100.0 * ($cells + $macro_area) / $core}]
  set detail [format "floorplan %.2f%% (cells %.1f, macros %.1f, core %.1f um2), this stage %.2f%%" \
    $value $cells $macro_area $core $placed]
  if {$level ne "vai_partition"} {
    return [list n/a "$detail, no target at this level"]
  }
  set low  [expr {100 * ($spec_utilization - $util_tolerance)}]
  set high [expr {100 * ($spec_utilization + $util_tolerance)}]
  set faults {}
  if {$value < $low || $value > $high} {
    lappend faults [format "floorplan figure outside %.0f to %.0f%%" $low $high]
  }
  if {abs($target_util - $spec_utilization) > 1e-9} {
    lappend faults "settings give target_util $target_util"
  }
  return [list [expr {![llength $faults]}] [string trimright "$detail. [summary $faults]" ". "]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

check macros {
  set core   [box_list [$block getCoreArea]]
  set grid   [$tech getManufacturingGrid]
  set faults {}
  set counts [dict create]
  foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
  }
  if {$level eq "vai_partition"} {
    set expected [dict create fakeram7_256x32 4 fakeregfile_64x64 3]
  } else {
    set expected [dict create vai_partition 4]
  }
  dict for {master count} $expected {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
      lappend faults "expected $count $master"
    }
  }

  # Flush with the outer edge means no cell row fits below the macro
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set boxes {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {$level eq "vai_partition" && ($y0 < $cy0 || $y0 - $cy0 >= $row_height)} {
      lappend faults [format "%s sits %.3f um above the south core edge" $name [um [expr {$y0 - $cy0}]]]
    }
    foreach {other other_box} $boxes {
      if {[overlaps $box $other_box]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  set detail "[llength $macros] macros"
  if {[llength $faults]} {
    return [list 0 "$detail: [summary $faults]"]
  }
  set detail "$detail fixed, inside the core, on grid, no overlap"
  if {$level eq "vai_partition"} {
    append detail ", flush with the south edge"
  }
  return [list 1 $detail]
}

# Standard cells stay out of every macro's halo
check keep-out {
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  if {$halo <= 0} {
    return [list 0 "settings give no macro halo"]
  }
  set zones {}
  foreach inst $macros {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    lappend zones [$inst getName] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
      [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  # Movable cells are judged once they are legal. Before placement the flow
  # parks tie cells beside their unplaced loads, and global placement
  # leaves cells off the rows, so until then fixed cells are judged and
  # movable ones in a halo are only counted.
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $x [[$row getSite] getWidth]]
  }
  set legal 1
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || ![dict exists $rows $y]
        || ($x - [lindex [dict get $rows $y] 0]) % [lindex [dict get $rows $y] 1]} {
      set legal 0
      break
    }
  }

  set faults {}
  set parked {}
  set checked 0
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[is_macro $inst] || $status in {NONE UNPLACED}} {
      continue
    }
    set fixed [expr {$status in {FIRM LOCKED COVER}}]
    if {$legal || $fixed} {
      incr checked
    }
    set box [box_list [$inst getBBox]]
    foreach {name zone} $zones {
      if {![overlaps $box $zone]} {
        continue
      }
      if {$legal || $fixed} {
        lappend faults "[$inst getName] within the halo of $name"
      } else {
        lappend parked [$inst getName]
      }
    }
  }
  set detail [format "halo %.3f um around %d macros, %d %s cells" $macro_halo [llength $macros] $checked \
    [expr {$legal ? "placed" : "fixed"}]]
  if {!$legal} {
    append detail ", movable cells not yet legal ([llength $parked] in a halo, judged after detailed placement)"
  }
  if {[llength $faults]} {
    return [list 0 "$detail: [llength $faults] in a halo, [summary $faults]"]
  }
  return [list 1 "$detail, none judged in a halo"]
}

check orientation {
  set faults {}
  if {$level eq "vai_partition"} {
    # Banks and coefficient buffers alternate MY and R0 from the west end
    set found {}
    foreach master {fakeram7_256x32 fakeregfile_64x64} expected {{MY R0 MY R0} {MY R0 MY}} {
      set row {}
      foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} {
          lappend row [list [[$inst getBBox] xMin] $inst]
        }
      }
      set orients [lmap entry [lsort -integer -index 0 $row] {[lindex $entry 1] getOrient}]
      if {$orients ne $expected} {
        lappend faults "$master west to east [join $orients] against [join $expected]"
      }
      lappend found "$master [join $orients]"
    }

    # Every pin edge faces a channel of at least pin_channel_min, and a
    # macro across that channel faces back
    set row [lsort -integer -index 0 [lmap inst $macros {list [[$inst getBBox] xMin] $inst}]]
    set row [lmap entry $row {lindex $entry 1}]
    set channel_min [expr {round($pin_channel_min * [$block getDbUnitsPerMicron])}]
    set channels {}
    for {set i 0} {$i < [llength $row]} {incr i} {
      set inst [lindex $row $i]
      set edge [macro_pin_edge $inst]
      set neighbour [lindex $row [expr {$edge eq "east" ? $i + 1 : $i - 1}]]
      if {$neighbour eq ""} {
        continue
      }
      if {$edge eq "east"} {
        set gap [expr {[[$neighbour getBBox] xMin] - [[$inst getBBox] xMax]}]
      } else {
        set gap [expr {[[$inst getBBox] xMin] - [[$neighbour getBBox] xMax]}]
      }
      lappend channels [format "%.2f" [um $gap]]
      if {$gap < $channel_min} {
        lappend faults [format "[$inst getName] pins face [$neighbour getName] %.2f um away" [um $gap]]
      } elseif {$gap < 2 * $channel_min && [macro_pin_edge $neighbour] eq $edge} {
        lappend faults "[$neighbour getName] turns its back to the pins of [$inst getName]"
      }
    }
    lappend found "pin edges face [join [lsort -unique $channels] {, }] um"
    set detail [join $found ", "]
  } else {
    set found {}
    foreach {name expected} $top_orientation {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "no instance $name"
        continue
      }
      if {[$inst getOrient] ne $expected} {
        lappend faults "$name is [$inst getOrient], not $expected"
      }
      lappend found "$name [$inst getOrient]"
    }
    set detail [join $found ", "]
  }
  if {[llength $faults]} {
    return [list 0 "$detail: [summary $faults]"]
  }
  return [list 1 $detail]
}

# Plain channels between the west and east partitions
check channels {
  if {$level ne "vai_top"} {
    return [list n/a "no partition channels at this level"]
  }
  set faults {}
  set found {}
  foreach {west east} {u_partition_sw u_partition_se u_partition_nw u_partition_ne} {
    set a [$block findInst $west]
    set b [$block findInst $east]
    if {$a eq "NULL" || $b eq "NULL"} {
      lappend faults "no pair $west and $east"
      continue
    }
    set gap [um [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
    lappend found [format "%s to %s %.2f um" $west $east $gap]
    if {$gap < 0 || $gap > $plain_channel_max} {
      lappend faults [format "%s to %s is %.2f um" $west $east $gap]
    }
  }
  if {[llength $faults]} {
    return [list 0 [summary $faults]]
  }
  return [list 1 "[join $found {, }], at most $plain_channel_max um"]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

check pins {
  # Supply pins are the grid's straps, which the layer item judges
  set faults {}
  set sides  [dict create]
  set ports  [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
  }]
  if {$level eq "vai_partition"} {
    # All on the north edge, east of the last macro, where the lanes are
    set inner 0
    foreach inst $macros {
      set inner [expr {max($inner, [[$inst getBBox] xMax])}]
    }
    set band_west [[$block getDieArea] xMax]
    set band_east 0
    foreach bterm $ports {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set edge [port_edge $bterm]
      dict incr sides $edge
      if {$edge ne "north"} {
        lappend faults "[$bterm getName] on $edge"
        continue
      }
      set x [port_x $bterm]
      set band_west [expr {min($band_west, $x)}]
      set band_east [expr {max($band_east, $x)}]
      if {$x <= $inner} {
        lappend faults "[$bterm getName] west of the inner end"
      }
    }
    set detail [format "%d ports, band x %.2f to %.2f um, inner end from %.2f um" \
      [llength $ports] [um $band_west] [um $band_east] [um $inner]]
  } else {
    # Rasterizer, clock and scan ports north, result port south
    set band [dict create north {} south {}]
    foreach bterm $ports {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set edge [port_edge $bterm]
      dict incr sides $edge
      if {[regexp {^(prim_|vtx_|pix_|scan_|clk$)} $name]} {
        set wanted north
      } elseif {[string match res_* $name]} {
        set wanted south
      } else {
        set wanted any
      }
      if {$edge in {unplaced inside} || ($wanted ne "any" && $edge ne $wanted)} {
        lappend faults "$name on $edge"
      } elseif {[regexp {^(prim_|vtx_|pix_|res_)} $name]} {
        dict lappend band $wanted [port_x $bterm]
      }
    }

    # Both bands sit in the middle third of their edges
    set die_x0 [[$block getDieArea] xMin]
    set die_dx [[$block getDieArea] dx]
    foreach edge {north south} {
      set xs [dict get $band $edge]
      if {![llength $xs]} {
        continue
      }
      set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set place [expr {($centre - $die_x0) / $die_dx}]
      if {$place < 1.0 / 3 || $place > 2.0 / 3} {
        lappend faults [format "%s band centred at %.0f%% of the edge" $edge [expr {100 * $place}]]
      }
    }

    # Result bits in the register file's order, bit 0 at the west end
    set previous ""
    set bits 0
    for {set bit 0} {[set bterm [$block findBTerm "res_data\[$bit\]"]] ne "NULL"} {incr bit} {
      set x [port_x $bterm]
      if {$previous ne "" && $x <= $previous} {
        lappend faults "res_data\[$bit\] is not east of res_data\[[expr {$bit - 1}]\]"
      }
      set previous $x
      incr bits
    }
    if {!$bits} {
      lappend faults "no res_data bits"
    }
    set detail "[llength $ports] ports, res_data $bits bits west to east"
  }
  set sides [join [lmap {edge count} $sides {format "%s %d" $edge $count}] ", "]
  if {[llength $faults]} {
    return [list 0 "$detail ($sides): [llength $faults] misplaced, [summary $faults]"]
  }
  return [list 1 "$detail ($sides)"]
}

# Each interface's pins stay together
check pin-groups {
  if {$level ne "vai_partition"} {
    return [list n/a "no interface groups at this level"]
  }
  set placed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [port_edge $bterm] in {unplaced inside}} {
      continue
    }
    switch -regexp -- $name {
      {^result_}               {set group result}
      {^weight_}               {set group weight}
      {^(clk|rst_n|scan_.*)$}  {set group control}
      {^(scan_in|scan_out)\[}  {set group control}
      {^setup_}                {set group setup}
      {^wr_}                   {set group write}
      default                  {error "port $name belongs to no interface"}
    }
    lappend placed [list [port_x $bterm] $group]
  }
  set runs {}
  foreach entry [lsort -integer -decreasing -index 0 $placed] {
    if {[lindex $runs end] ne [lindex $entry 1]} {
      lappend runs [lindex $entry 1]
    }
  }
  if {[llength $runs] != [llength [lsort -unique $runs]]} {
    return [list 0 "interfaces interleave, east to west: [join $runs]"]
  }
  return [list 1 "east to west: [join $runs]"]
}

# The top's outline is a strip of 3.8 to 4.2 to 1 within its die-area goal.
# At the top the die is measured; at the partition the top's own outline
# derivation (its settings) is run on this partition's die.
check top-outline {
  set die [$block getDieArea]
  if {$level eq "vai_top"} {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set how    "die"
  } else {
    set child [interp create]
    $child eval [list set project_dir $project_dir]
    $child eval [list set partition_width [um [$die dx]]]
    $child eval [list set partition_height [um [$die dy]]]
    $child eval [list source $flow_dir/vai_top/settings.tcl]
    set width  [$child eval {set die_width}]
    set height [$child eval {set die_height}]
    set spine  [$child eval {set spine_height}]
    interp delete $child
    set how    [format "derived from this %.3f x %.3f um partition, spine %.3f um" [um [$die dx]] [um [$die dy]] $spine]
  }
  set ratio [expr {$width / $height}]
  set area  [expr {$width * $height}]
  set detail [format "%s: %.3f x %.3f um, %.3f to 1, %.1f um2" $how $width $height $ratio $area]
  set faults {}
  if {$ratio < $top_aspect_min || $ratio > $top_aspect_max} {
    lappend faults [format "ratio outside %.1f to %.1f" $top_aspect_min $top_aspect_max]
  }
  if {$area > $top_die_area_max} {
    lappend faults [format "over %.0f um2" $top_die_area_max]
  }
  return [list [expr {![llength $faults]}] [string trimright "$detail. [summary $faults]" ". "]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set scan_en_nets [expr {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL" ? {} : [buffered_nets [$scan_en_port getNet]]}]

check scan-flops {
  set flops 0
  set faults {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_flop $master]} {
      continue
    }
    incr flops
    if {![string match SDF* $master]} {
      lappend faults "[$inst getName] is $master"
    } elseif {[[$inst findITerm SE] getNet] ni $scan_en_nets} {
      lappend faults "SE of [$inst getName] is off scan_en"
    }
  }
  if {!$flops} {
    return [list 0 "no flops found"]
  }
  if {[llength $faults]} {
    return [list 0 "$flops flops: [llength $faults] faults, [summary $faults]"]
  }
  return [list 1 "$flops flops, every one a scan flop with SE on scan_en"]
}

check clock-gates {
  set gates 0
  set faults {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    if {[[$inst findITerm SE] getNet] ni $scan_en_nets} {
      lappend faults "SE of [$inst getName] is off scan_en"
    }
  }
  if {[llength $faults]} {
    return [list 0 "$gates gates: [llength $faults] faults, [summary $faults]"]
  }
  return [list 1 "$gates gates, every test enable on scan_en"]
}

check scan-chains {
  set faults {}
  set flops  [count_flops $block]
  set ports  [llength [scan_ports $block in]]
  if {$scan_chains != $ports || [llength [scan_ports $block out]] != $ports} {
    lappend faults "settings give $scan_chains chains, the block has $ports scan inputs"
  }
  if {$scan_max_length > $chain_limit} {
    lappend faults "settings give chains of $scan_max_length flops, over $chain_limit"
  }

  # A database with any scan input connected is traced as stitched, whatever
  # the settings say
  set stitched $scan_stitched
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
      set stitched 1
      break
    }
  }

  # A top chain also runs through one partition chain
  set block_lengths {}
  if {[llength [lsearch -all -inline -exact [lmap inst $macros {[$inst getMaster] getName}] vai_partition]]} {
    set partition_db [env_or PARTITION_DB [file join $project_dir build vai_partition [file tail $check_db]]]
    set partition [open_block $partition_db]
    if {$stitched} {
      lassign [trace_chains $partition {}] block_lengths partition_faults
      foreach fault $partition_faults {
        lappend faults "partition $fault"
      }
    } else {
      set partition_chains [llength [scan_ports $partition in]]
      set block_length [expr {([count_flops $partition] + $partition_chains - 1) / $partition_chains}]
      set block_lengths [lrepeat $partition_chains $block_length]
    }
  }
  set through [expr {[llength $block_lengths] ? [tcl::mathfunc::max {*}$block_lengths] : 0}]

  if {!$stitched} {
    set longest [expr {($flops + $scan_chains - 1) / $scan_chains + $through}]
    if {$longest > $scan_max_length} {
      lappend faults "$flops flops in $scan_chains chains need $longest a chain"
    }
    set detail "not stitched: $flops flops in $scan_chains chains of at most $scan_max_length, longest $longest"
  } else {
    lassign [trace_chains $block $block_lengths] lengths trace_faults
    lappend faults {*}$trace_faults
    set index 0
    foreach length $lengths {
      if {$length > $scan_max_length || $length > $chain_limit || $length == 0} {
        lappend faults "chain $index holds $length flops"
      }
      incr index
    }
    set detail "stitched: [llength $lengths] chains, lengths [join $lengths /]"
  }
  if {[llength $faults]} {
    return [list 0 "$detail: [summary $faults]"]
  }
  return [list 1 $detail]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signal shapes up to the level's layer, supply shapes up to M6 in the
# partition and M9 at the top, and every macro or block view within M6
check layers {
  set signal_limit [dict get $layer_limit $level]
  set power_limit  [dict get $power_layer_limit $level]
  set signal_top   [layer_level $signal_limit]
  set power_top    [layer_level $power_limit]
  set view_top     [layer_level M6]
  set faults {}

  if {$max_route_layer ne $signal_limit} {
    lappend faults "settings give max_route_layer $max_route_layer"
  }
  if {[info exists max_clock_layer] && [layer_level $max_clock_layer] > $signal_top} {
    lappend faults "settings give max_clock_layer $max_clock_layer"
  }

  # Ports
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level_of [routing_level [$box getTechLayer]]
        if {$level_of > ($supply ? $power_top : $signal_top)} {
          lappend faults "port [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }

  # Special and signal wiring
  set special 0
  set wired 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit  [expr {$supply ? $power_top : $signal_top}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr special
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[routing_level $layer] > $limit} {
          lappend faults "special wire of [$net getName] on [$layer getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      if {[routing_level $layer] > $limit} {
        lappend faults "wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }

  # Macro and block views
  set masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set top 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set top [expr {max($top, [routing_level [$box getTechLayer]])}]
        }
      }
    }
    foreach box [$master getObstructions] {
      set top [expr {max($top, [routing_level [$box getTechLayer]])}]
    }
    if {$top > $view_top} {
      lappend faults "view of $name reaches routing level $top"
    }
  }

  set detail "signals to $signal_limit, supplies to $power_limit, views to M6; $special special shapes, $wired routed nets"
  if {[llength $faults]} {
    return [list 0 "$detail: [llength $faults] faults, [summary $faults]"]
  }
  return [list 1 $detail]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "CHECK FAIL $level: $failures items failed"
  exit 1
}
if {$open_items} {
  puts "CHECK PASS $level, with $open_items items open on the pending list"
} else {
  puts "CHECK PASS $level"
}
exit 0
