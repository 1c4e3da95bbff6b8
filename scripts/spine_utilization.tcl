# ============================================================================
# spine_utilization.tcl : cell area and logic extent in the top's spine
# ============================================================================
#
# LEVEL=vai_top [STAGE=final] OUT=file openroad -exit -no_splash -no_init scripts/spine_utilization.tcl

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/$level/settings.tcl

proc fail {message} {
  puts "SPINE UTILIZATION FAIL: $message"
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

set database [stage_file $stage]
if {![file exists $database]} {
  fail "$database does not exist"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc um2 {width height} {
  global dbu
  return [expr {double($width) * $height / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Spine bounds
# ----------------------------------------------------------------------------

# From the top edge of the south pair to the bottom edge of the north pair,
# the pairs being told apart by their centres against the die's middle,
# and across the full die width
set die    [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south_top    ""
set north_bottom ""
set partitions   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne $partition} {
    fail "block [$inst getName] of [$master getName] is not a partition"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $middle} {
    set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
  }
  lappend partitions [$inst getName]
}
if {[llength $partitions] != 4 || $south_top eq "" || $north_bottom eq ""} {
  fail "expected two partitions south and two north of the middle, found [llength $partitions]"
}
if {$north_bottom <= $south_top} {
  fail "the partitions leave no spine"
}
set spine_x0 [$die xMin]
set spine_x1 [$die xMax]
set spine_area [um2 [expr {$spine_x1 - $spine_x0}] [expr {$north_bottom - $south_top}]]

# Rows inside the spine, which stop a halo short of each partition edge
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
    set row_area [expr {$row_area + [um2 [$box dx] [$box dy]]}]
  }
}

# ----------------------------------------------------------------------------
# Top cells by kind
# ----------------------------------------------------------------------------

proc kind_of {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return logic
    }
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  if {[string match DECAP* [$master getName]]} {
    return decap
  }
  if {$type eq "CORE_SPACER"} {
    return filler
  }
  return ""
}

set kinds {logic tap decap filler}
foreach kind $kinds {
  set area($kind)    0.0
  set count($kind)   0
  set outside($kind) 0
}

# A cell is in the spine when its box lies wholly inside it. The logic
# cells' centres and areas feed the extent figures.
set logic_cells {}
set logic_x0 ""
set logic_x1 ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set kind [kind_of $master]
  if {$kind eq ""} {
    fail "[$inst getName] of [$master getName] ([$master getType]) has no signal pin and is no tap, decap or filler"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  if {[$box yMin] < $south_top || [$box yMax] > $north_bottom || [$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} {
    incr outside($kind)
    continue
  }
  set cell_area [um2 [$master getWidth] [$master getHeight]]
  set area($kind) [expr {$area($kind) + $cell_area}]
  incr count($kind)
  if {$kind eq "logic"} {
    lappend logic_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] $cell_area]
    set logic_x0 [expr {$logic_x0 eq "" ? [$box xMin] : min($logic_x0, [$box xMin])}]
    set logic_x1 [expr {$logic_x1 eq "" ? [$box xMax] : max($logic_x1, [$box xMax])}]
  }
}
if {!$count(logic)} {
  fail "no logic cell of the top lies in the spine"
}

# ----------------------------------------------------------------------------
# East-west extent
# ----------------------------------------------------------------------------

# The 95% range runs from the cell centre at which 2.5% of the logic area
# lies to the west to the one at which 97.5% does
set logic_cells [lsort -integer -index 0 $logic_cells]
set running 0.0
set range_x0 ""
set range_x1 ""
foreach cell $logic_cells {
  lassign $cell x cell_area
  set running [expr {$running + $cell_area}]
  if {$range_x0 eq "" && $running >= 0.025 * $area(logic)} {
    set range_x0 $x
  }
  if {$range_x1 eq "" && $running >= 0.975 * $area(logic)} {
    set range_x1 $x
  }
}

# Logic area in 20 um columns by cell centre, the last column narrower
set column_um 20.0
set columns [expr {int(ceil([um [$die dx]] / $column_um))}]
for {set i 0} {$i < $columns} {incr i} {
  set column($i) 0.0
}
foreach cell $logic_cells {
  lassign $cell x cell_area
  set i [expr {min($columns - 1, int(([um $x] - [um [$die xMin]]) / $column_um))}]
  set column($i) [expr {$column($i) + $cell_area}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set spine_height [um [expr {$north_bottom - $south_top}]]
set logic_pct    [expr {100.0 * $area(logic) / $spine_area}]
set placed_pct   [expr {100.0 * ($area(logic) + $area(tap)) / $spine_area}]
set all_cells    [expr {$area(logic) + $area(tap) + $area(decap) + $area(filler)}]

set handle [open $out w]
puts $handle "# Generated by scripts/spine_utilization.tcl from [string map [list $project_dir/ {}] $database]"
puts $handle ""
puts $handle "# Spine, between the south and north partition pairs across the die"
puts $handle [format "%-34s %12s" "x from, um" [format %.3f [um $spine_x0]]]
puts $handle [format "%-34s %12s" "x to, um" [format %.3f [um $spine_x1]]]
puts $handle [format "%-34s %12s" "y from (top of south pair), um" [format %.3f [um $south_top]]]
puts $handle [format "%-34s %12s" "y to (bottom of north pair), um" [format %.3f [um $north_bottom]]]
puts $handle [format "%-34s %12s" "height, um" [format %.3f $spine_height]]
puts $handle [format "%-34s %12s" "area, um2" [format %.1f $spine_area]]
puts $handle [format "%-34s %12s" "row area inside it, um2" [format %.1f $row_area]]
puts $handle ""
puts $handle "# Top cells in the spine"
set format "%-34s %8s %12s %8s %10s"
puts $handle [format $format kind cells area_um2 spine_% outside]
foreach kind $kinds label {"logic (with a signal pin)" "taps" "decaps" "fillers"} {
  puts $handle [format $format $label $count($kind) [format %.1f $area($kind)] \
    [format %.2f [expr {100.0 * $area($kind) / $spine_area}]] $outside($kind)]
}
puts $handle [format $format "logic and taps" [expr {$count(logic) + $count(tap)}] \
  [format %.1f [expr {$area(logic) + $area(tap)}]] [format %.2f $placed_pct] [expr {$outside(logic) + $outside(tap)}]]
puts $handle [format $format "all" [expr {$count(logic) + $count(tap) + $count(decap) + $count(filler)}] \
  [format %.1f $all_cells] [format %.2f [expr {100.0 * $all_cells / $spine_area}]] \
  [expr {$outside(logic) + $outside(tap) + $outside(decap) + $outside(filler)}]]
puts $handle ""
puts $handle "# Logic extent, east-west"
puts $handle [format "%-34s %12s" "westmost cell edge, um" [format %.3f [um $logic_x0]]]
puts $handle [format "%-34s %12s" "eastmost cell edge, um" [format %.3f [um $logic_x1]]]
puts $handle [format "%-34s %12s" "95% of logic area from, um" [format %.3f [um $range_x0]]]
puts $handle [format "%-34s %12s" "95% of logic area to, um" [format %.3f [um $range_x1]]]
puts $handle [format "%-34s %12s" "95% range, um" [format %.3f [um [expr {$range_x1 - $range_x0}]]]]
puts $handle ""
puts $handle "# Logic area by 20 um column, by cell centre; one mark per 2% of the column's spine area"
set format "%8s %8s %10s %8s  %s"
puts $handle [string trimright [format $format x_from x_to area_um2 column_% ""]]
for {set i 0} {$i < $columns} {incr i} {
  set x0 [expr {[um [$die xMin]] + $i * $column_um}]
  set x1 [expr {min($x0 + $column_um, [um [$die xMax]])}]
  set pct [expr {100.0 * $column($i) / (($x1 - $x0) * $spine_height)}]
  set line [format $format [format %.1f $x0] [format %.1f $x1] [format %.1f $column($i)] \
    [format %.1f $pct] [string repeat # [expr {int(round($pct / 2))}]]]
  puts $handle [string trimright $line]
}
close $handle

puts [format "SPINE UTILIZATION: spine %.1f um2 (%.2f um tall), logic %.1f um2 %.2f%%, logic and taps %.1f um2 %.2f%%, 95%% of logic from x %.1f to %.1f um" \
  $spine_area $spine_height $area(logic) $logic_pct [expr {$area(logic) + $area(tap)}] $placed_pct [um $range_x0] [um $range_x1]]
