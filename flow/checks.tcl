# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# Every endpoint timed, every port given a delay, one clock on each register
# and no combinational loop. Until the chains are stitched, open scan inputs
# are the one kind of unconstrained endpoint that is allowed.
proc check_constraints {stage} {
  global build_dir scan_stitched
  set report $build_dir/reports/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks > $report

  set open_pins [expr {$scan_stitched ? {} : [open_scan_inputs]}]
  set headings {}
  set faults {}
  set open_count 0
  set heading ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string is space [string index $line 0]]} {
      set heading $line
      dict set headings $heading 0
      continue
    }
    set item [string trim $line]
    if {[string match "*unconstrained endpoints*" $heading] && [dict exists $open_pins $item]} {
      incr open_count
      continue
    }
    dict incr headings $heading
    lappend faults "$heading $item"
  }
  close $handle

  # A warning without a listed fault of its own is a fault too
  dict for {heading count} $headings {
    if {$count == 0 && ![string match "*unconstrained endpoints*" $heading]} {
      lappend faults $heading
    }
  }

  puts "$stage: $open_count open scan inputs left unconstrained until stitching"
  if {[llength $faults]} {
    error "$stage: check_setup found [llength $faults] faults, first: [lindex $faults 0], see $report"
  }
}

# SI pins of scan flops that no chain reaches yet, by the timer's pin name
proc open_scan_inputs {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      dict set found [string map {\\ {}} [$inst getName]]/SI 1
    }
  }
  return $found
}

# Macros are placed and fixed, lie inside the core on the manufacturing grid
# and overlap nothing
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes  {}
  set faults {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other ob} $boxes {
      lassign $ob a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x0 $y0 $x1 $y1]
  }

  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Every supply pin on its net, every row under both rails, every macro
# joined to the grid by vias onto its pins, and each net in one piece.
# Until cells are legalized only fixed instances touch the grid.
proc check_supplies {stage} {
  global build_dir
  global_connect
  set block  [ord::get_db_block]
  set faults {}

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net  [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "no net $name"
      continue
    }
    set rails {}
    set vias  {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias $box
        } elseif {[[$box getTechLayer] getName] eq "M1"} {
          lappend rails $box
        }
      }
    }

    foreach row [$block getRows] {
      set edge [$row getBBox]
      set covered 0
      foreach rail $rails {
        if {[$rail xMin] <= [$edge xMin] && [$rail xMax] >= [$edge xMax] &&
            (([$rail yMin] <= [$edge yMin] && [$rail yMax] >= [$edge yMin]) ||
             ([$rail yMin] <= [$edge yMax] && [$rail yMax] >= [$edge yMax]))} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend faults "row [$row getName] has no $name rail"
      }
    }

    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set landed 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} {
          continue
        }
        foreach shape [$iterm getGeometries] {
          set area [lindex $shape 1]
          foreach via $vias {
            if {[$via xMin] < [$area xMax] && [$via xMax] > [$area xMin] &&
                [$via yMin] < [$area yMax] && [$via yMax] > [$area yMin]} {
              incr landed
            }
          }
        }
      }
      if {!$landed} {
        lappend faults "[$inst getName] has no $name via on its pins"
      }
    }

    set options [expr {$stage in {floorplan pdn global_place} ? "-floorplanning" : ""}]
    set report  $build_dir/reports/${stage}_grid_$name.rpt
    file delete $report
    if {[catch {check_power_grid -net $name {*}$options -error_file $report} message]} {
      lappend faults "$name: $message"
    }
    if {[file exists $report] && [file size $report] > 0} {
      lappend faults "$name is not in one piece, see $report"
    }
  }

  if {[llength $faults]} {
    error "$stage: [llength $faults] supply faults, first: [lindex $faults 0]"
  }
  puts "$stage: supplies connected"
}

# Placement is legal, no cell overlaps another or sits off its row
proc check_legal {stage} {
  global build_dir
  set report $build_dir/reports/${stage}_placement.rpt
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    error "$stage: $message, see $report"
  }
}

# Every point of every row lies within reach of a tap in that row, which
# also catches short rows in the channels beside macros
proc check_rows {} {
  global tap_cell tap_reach
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $tap_reach]
  set taps  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }

  set faults {}
  set rows   0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set centers {}
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
          lappend centers $x
        }
      }
    }
    set reached [$box xMin]
    foreach x [lsort -integer $centers] {
      if {$x - $reach > $reached} {
        break
      }
      set reached [expr {$x + $reach}]
    }
    if {$reached < [$box xMax]} {
      lappend faults "[$row getName] at y [ord::dbu_to_microns [$box yMin]] reaches only to x [ord::dbu_to_microns $reached]"
    }
    incr rows
  }

  if {[llength $faults]} {
    error "rows: [llength $faults] rows beyond tap reach, first: [lindex $faults 0]"
  }
  puts "rows: $rows rows within $tap_reach um of a tap"
}
