# ============================================================================
# reports.tcl : area, cell and threshold reports of one stage
# ============================================================================

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_tap {master} {
  global tap_cell
  return [expr {[$master getName] eq $tap_cell}]
}

# Standard cells with taps, and macros, over the core
proc report_utilization {file} {
  set block      [ord::get_db_block]
  set core       [$block getCoreArea]
  set die        [$block getDieArea]
  set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area  0.0
  set tap_area   0.0
  set macro_area 0.0
  set cells      0
  set taps       0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [master_area $master]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[is_tap $master]} {
      set tap_area [expr {$tap_area + $area}]
      incr taps
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }

  set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
  set handle [open $file w]
  puts $handle [format "%-24s %10.3f x %.3f um" "die" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $handle [format "%-24s %10.3f x %.3f um" "core" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $handle [format "%-24s %10.1f um2" "core area" $core_area]
  puts $handle [format "%-24s %10.1f um2  %6d cells" "standard cells" $cell_area $cells]
  puts $handle [format "%-24s %10.1f um2  %6d cells" "taps" $tap_area $taps]
  puts $handle [format "%-24s %10.1f um2" "macros" $macro_area]
  puts $handle [format "%-24s %10.2f %%" "utilization" [expr {100 * $utilization}]]
  close $handle
  puts [exec cat $file]
  return $utilization
}

# Cells and area by unit, the first level of the hierarchy, taps apart
proc report_unit_cells {file} {
  set counts {}
  set areas  {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_tap $master]} {
      set unit taps
    } elseif {[regexp {^([^/]+)/} [string map {\\ {}} [$inst getName]] -> unit]} {
    } else {
      set unit top
    }
    dict incr counts $unit
    dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + [master_area $master]}]
  }

  set handle [open $file w]
  puts $handle [format "%-28s %8s %10s" unit cells area_um2]
  set cells 0
  set area  0.0
  foreach unit [lsort [dict keys $counts]] {
    puts $handle [format "%-28s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr cells [dict get $counts $unit]
    set area [expr {$area + [dict get $areas $unit]}]
  }
  puts $handle [format "%-28s %8d %10.1f" total $cells $area]
  close $handle
  puts [exec cat $file]
}

# Share of standard cells in each threshold flavour, taps and macros apart
proc report_vt_share {file} {
  global vt_tags
  set counts [dict create]
  set total  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_tap $master]} {
      continue
    }
    dict incr counts [vt_of [$master getName]]
    incr total
  }

  set handle [open $file w]
  puts $handle [format "%-6s %8s %8s" vt cells share]
  foreach tag $vt_tags {
    set count [expr {[dict exists $counts $tag] ? [dict get $counts $tag] : 0}]
    puts $handle [format "%-6s %8d %7.2f%%" $tag $count [expr {100.0 * $count / $total}]]
  }
  puts $handle [format "%-6s %8d" total $total]
  close $handle
  puts [exec cat $file]
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  return [expr {double($slvt) / $total}]
}

# Boxes of the die, macros, taps, cells by unit and pins, in um, for a
# picture of the layout
proc write_layout_boxes {file} {
  set block  [ord::get_db_block]
  set handle [open $file w]
  set box [$block getDieArea]
  puts $handle [layout_box die die $box]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
      set unit macro
    } elseif {[is_tap $master]} {
      set kind tap
      set unit tap
    } else {
      set kind cell
      if {![regexp {^([^/]+)/} [string map {\\ {}} [$inst getName]] -> unit]} {
        set unit top
      }
      regsub {^g_([a-z]+)\[(\d+)\]\..*$} $unit {\1\2} unit
    }
    puts $handle [layout_box $kind $unit [$inst getBBox]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          puts $handle [layout_box pin pin $box]
        }
      }
    }
  }
  close $handle
}

proc layout_box {kind unit box} {
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $unit \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
