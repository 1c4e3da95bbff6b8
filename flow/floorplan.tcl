# ============================================================================
# floorplan.tcl : outline, scan flops, macros, pins and taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set_thread_count 8

set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Helpers for the level scripts
# ----------------------------------------------------------------------------

# Instances of a master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Spans {from to} within one pitch that a VDD and VSS strap pair covers
proc strap_windows {offset width spacing pitch} {
  return [list $offset [expr {$offset + 2 * $width + $spacing}] $pitch]
}

proc in_strap_window {x windows clearance} {
  if {![llength $windows]} {
    return 0
  }
  lassign $windows from to pitch
  set phase [expr {fmod($x, $pitch)}]
  return [expr {$phase > $from - $clearance && $phase < $to + $clearance}]
}

# Ports of one bus or scalar, by bit
proc ports_of {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend found [list -1 $name]
    } elseif {[regexp [format {^%s\[(\d+)\]$} $base] $name -> bit]} {
      lappend found [list $bit $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Place groups of ports along one edge on the tracks of a vertical (north,
# south) or horizontal (east, west) layer, starting at a coordinate and
# walking one way, with a gap between groups and the strap spans kept clear
proc place_edge_pins {edge layer pitch_tracks start direction groups straps {gap_tracks 8}} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set grid  [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set origin [ord::dbu_to_microns $origin]
  set step   [ord::dbu_to_microns $step]
  set width  [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  set sign   [expr {$direction in {west south} ? -1 : 1}]
  set die    [$block getDieArea]
  set edge_at [dict get [dict create \
    north [ord::dbu_to_microns [$die yMax]] south [ord::dbu_to_microns [$die yMin]] \
    east  [ord::dbu_to_microns [$die xMax]] west  [ord::dbu_to_microns [$die xMin]]] $edge]

  set track [expr {int(floor(($start - $origin) / $step))}]
  set placed 0
  foreach group $groups {
    foreach base $group {
      set names [ports_of $base]
      if {![llength $names]} {
        error "pins: no port named $base"
      }
      foreach name $names {
        while {[in_strap_window [expr {$origin + $track * $step}] $straps [expr {4 * $step}]]} {
          incr track $sign
        }
        set along [expr {$origin + $track * $step}]
        set length [expr {4 * $step}]
        set inward [expr {$edge in {north east} ? -$length / 2 : $length / 2}]
        if {$edge in {north south}} {
          set location [list $along [expr {$edge_at + $inward}]]
          set size     [list $width $length]
        } else {
          set location [list [expr {$edge_at + $inward}] $along]
          set size     [list $length $width]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr track [expr {$sign * $pitch_tracks}]
        incr placed
      }
    }
    incr track [expr {$sign * $gap_tracks}]
  }
  return $placed
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_physical_views
read_corner_libs {ss ff}
read_verilog $build_dir/synth.v
link_design $design

# ----------------------------------------------------------------------------
# Scan flops and clock gate test enables
# ----------------------------------------------------------------------------

puts "scan: [swap_scan_flops] flops swapped to their scan twins"
puts "scan: [connect_gate_enables] clock gate test enables moved to scan_en"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc_strict $sdc_files
check_constraints floorplan

# Synthesis buffers are dropped so that placement sees the logic alone
remove_buffers
report_unit_cells $reports/floorplan_cells.rpt

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A level either fixes its die or has it derived from the utilization target
# and aspect ratio. Taps are estimated at one for every tap distance in each
# row, plus two for the row ends, so the measured figure lands on target.
set row_height [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_cell] getHeight]]

if {![info exists die_width]} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  set core_area   [expr {$area / $target_util}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set rows        [expr {2 * int(ceil($core_height / $row_height / 2))}]
  set core_height [expr {$rows * $row_height}]
  set tap_width   [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_cell] getWidth]]
  set core_width  [expr {$core_area / $core_height}]
  set taps        [expr {$rows * ($core_width / $tap_distance + 2)}]
  set core_width  [expr {($area + $taps * $tap_width * $row_height) / $target_util / $core_height}]
  set die_width   [expr {$width_step * round($core_width / $width_step)}]
  set die_height  [expr {$core_height + 2 * $core_margin}]
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

source $flow_dir/$level/floorplan.tcl
check_macros

# ----------------------------------------------------------------------------
# Taps and ties
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_rows
report_utilization $reports/floorplan_util.rpt

save_stage floorplan
