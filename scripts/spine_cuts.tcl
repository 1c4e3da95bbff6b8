# ============================================================================
# spine_cuts.tcl : nets across north-south cuts of the top's spine
# ============================================================================
#
# CUT_DB=build/vai_top/place.odb openroad -no_init -exit scripts/spine_cuts.tcl
# CUT_STEP gives the spacing of the listed cuts in um (default 10), and
# CUT_REPORT the report file (default beside the database, under reports/).
#
# A net crosses the cut at x when its pins lie on both sides of x. M7 is
# vertical and M8 and M9 carry power, so every such net runs in the spine on
# M2, M4 or M6, and the busiest cut must use at most 55% of the spine's M4
# and M6 tracks (specification, section 5.4; CUT_FILL gives another share). Cells that are not placed yet are left out, so on a
# floorplan the count is a lower bound from the ports and partition pins.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "SPINE FAIL: $message"
  exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database    [file normalize [env_or CUT_DB $project_dir/build/vai_top/place.odb]]
set step        [env_or CUT_STEP 10]
set fill        [env_or CUT_FILL 0.55]
set stage       [file rootname [file tail $database]]
set report      [env_or CUT_REPORT [file join [file dirname $database] reports ${stage}_spine_cuts.rpt]]

if {![file exists $database]} {
  fail "$database does not exist"
}
if {![string is double -strict $step] || $step <= 0} {
  fail "CUT_STEP '$step' is not a positive number"
}
if {![string is double -strict $fill] || $fill <= 0 || $fill > 1} {
  fail "CUT_FILL '$fill' is not a share between 0 and 1"
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

# Between the top edge of the south pair and the bottom edge of the north
# pair, which are found by their placement in the die
set die     [$block getDieArea]
set middle  [expr {([$die yMin] + [$die yMax]) / 2}]
set south_top    ""
set north_bottom ""
set partitions 0
set south_spans {}
set north_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vai_partition"} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "[$inst getName] is not placed"
  }
  incr partitions
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $middle} {
    set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
    lappend south_spans [list [$box xMin] [$box xMax]]
  } else {
    set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
    lappend north_spans [list [$box xMin] [$box xMax]]
  }
}
if {$partitions != 4 || $south_top eq "" || $north_bottom eq ""} {
  fail "expected two partitions south and two north of the middle, found $partitions in all"
}
if {$north_bottom <= $south_top} {
  fail "the partitions leave no spine"
}

# Tracks of one horizontal layer inside the spine
proc spine_tracks {layer_name low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no track grid on $layer_name"
  }
  set count 0
  foreach y [$grid getGridY] {
    if {$y >= $low && $y <= $high} {
      incr count
    }
  }
  return $count
}

# A cut counts where partitions lie both north and south of the spine. In
# the channel between them nets can also cross beside the partitions, so
# cuts there are listed but not judged.
proc covered {spans x} {
  foreach span $spans {
    lassign $span low high
    if {$low < $x && $x < $high} {
      return 1
    }
  }
  return 0
}

proc spine_only {x} {
  global south_spans north_spans
  return [expr {[covered $south_spans $x] && [covered $north_spans $x]}]
}

set m4_tracks [spine_tracks M4 $south_top $north_bottom]
set m6_tracks [spine_tracks M6 $south_top $north_bottom]
set capacity  [expr {int(floor($fill * ($m4_tracks + $m6_tracks)))}]

# ----------------------------------------------------------------------------
# Net spans
# ----------------------------------------------------------------------------

# A net joins units when its pins lie in more than one first-level unit,
# partition or the ports; the rest are wires inside one unit
proc unit_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]
  }
  if {[regexp {^([^/]+)/} [string map {\\ {}} [$inst getName]] -> unit]} {
    return $unit
  }
  return top
}

set spans    {}
set unplaced 0
set partial  0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set owners {}
  set missing 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr missing
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend owners [unit_of $inst]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMax] < [$box xMin]} {
      incr missing
      continue
    }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend owners port
  }
  if {$missing} {
    incr partial
  }
  if {[llength $xs] < 2} {
    if {$missing} {
      incr unplaced
    }
    continue
  }
  set between [expr {[llength [lsort -unique $owners]] > 1}]
  # The units a net joins, with the west and east partition pairs named
  # as pairs
  set joined [lsort -unique [lmap owner $owners {
    regsub {^u_partition_(sw|nw)$} $owner {west pair} owner
    regsub {^u_partition_(se|ne)$} $owner {east pair} owner
    set owner
  }]]
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [$net getName] $between [join $joined " + "]]
}
if {![llength $spans]} {
  fail "no net has two placed pins"
}

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

proc crossing {spans x {between_only 0}} {
  set count 0
  foreach span $spans {
    lassign $span low high name between
    if {$low < $x && $x < $high && (!$between_only || $between)} {
      incr count
    }
  }
  return $count
}

# Busiest cut, by a sweep over the span ends, ends before starts at one
# x, so that the count is the one just east of it (lsort is stable)
set events {}
foreach span $spans {
  lassign $span low high
  lappend events [list $low 1] [list $high -1]
}
set events [lsort -integer -index 0 [lsort -integer -index 1 $events]]
set open 0
set busiest 0
set busiest_x 0
foreach event $events {
  lassign $event x change
  incr open $change
  if {$open > $busiest && [spine_only [expr {$x + 1}]]} {
    set busiest $open
    set busiest_x $x
  }
}
set busiest_x [expr {$busiest_x + 1}]
set busiest [crossing $spans $busiest_x]
set busiest_between [crossing $spans $busiest_x 1]

# Nets at the busiest cut, by bus or signal name
set groups [dict create]
foreach span $spans {
  lassign $span low high name
  if {$low < $busiest_x && $busiest_x < $high} {
    regsub -all {\\?\[\d+\\?\]} $name {} base
    dict incr groups $base
  }
}
set groups [lsort -integer -decreasing -stride 2 -index 1 $groups]
set by_unit [dict create]
foreach span $spans {
  lassign $span low high name between joined
  if {$low < $busiest_x && $busiest_x < $high} {
    dict incr by_unit $joined
  }
}
set by_unit [lsort -integer -decreasing -stride 2 -index 1 $by_unit]

set handle [open $report w]
set width_um [ord::dbu_to_microns [$die dx]]
puts $handle [format "database       %s" $database]
puts $handle [format "spine          y %.3f to %.3f um, %.3f um tall" \
  [ord::dbu_to_microns $south_top] [ord::dbu_to_microns $north_bottom] \
  [ord::dbu_to_microns [expr {$north_bottom - $south_top}]]]
puts $handle [format "tracks         M4 %d, M6 %d, %.0f%% of both %d" $m4_tracks $m6_tracks [expr {100 * $fill}] $capacity]
puts $handle [format "nets           %d spanning, %d with unplaced cells, %d with no placed pair" \
  [llength $spans] $partial $unplaced]
puts $handle [format "busiest cut    x %.3f um, %d nets, %.0f%% of the bound, %.1f%% of the tracks" \
  [ord::dbu_to_microns $busiest_x] $busiest [expr {100.0 * $busiest / $capacity}] \
  [expr {100.0 * $busiest / ($m4_tracks + $m6_tracks)}]]
puts $handle [format "               %d of them join units, partitions or ports" $busiest_between]
puts $handle ""
puts $handle [format "%10s %8s %8s %8s" "x_um" "nets" "pct" "joining"]
for {set x $step} {$x < $width_um} {set x [expr {$x + $step}]} {
  set x_dbu [ord::microns_to_dbu $x]
  set count [crossing $spans $x_dbu]
  set joining [crossing $spans $x_dbu 1]
  if {[spine_only $x_dbu]} {
    puts $handle [format "%10.1f %8d %8.0f %8d" $x $count [expr {100.0 * $count / $capacity}] $joining]
  } else {
    puts $handle [format "%10.1f %8d %8s %8d" $x $count "channel" $joining]
  }
}
puts $handle ""
puts $handle "nets at the busiest cut, by the units they join (top: cells outside the units)"
foreach {joined count} [lrange $by_unit 0 39] {
  puts $handle [format "  %-64s %6d" $joined $count]
}
puts $handle ""
puts $handle "nets at the busiest cut, by name"
foreach {base count} [lrange $groups 0 29] {
  puts $handle [format "  %-48s %6d" $base $count]
}
close $handle
puts [exec cat $report]

if {$partial} {
  puts "SPINE NOTE: $partial nets have cells that are not placed; their cuts are a lower bound"
}
if {$busiest > $capacity} {
  fail "busiest cut carries $busiest nets, over the $capacity of [expr {100 * $fill}]% of the M4 and M6 tracks"
}
puts "SPINE PASS: busiest cut $busiest nets, capacity $capacity"
