# ============================================================================
# setup.tcl : kit views, corners and session helpers
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set level        $::env(LEVEL)
set build_dir    $project_dir/build/$level
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# LVT comes first, so flops, ties, taps and hold buffers are LVT
set vt_tags      {L R SL}
set vt_names     {LVT RVT SLVT}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

set corner_code  [dict create ss SS tt TT ff FF]

proc stdcell_libs {corner} {
  global lib_dir vt_names corner_code
  set code [dict get $corner_code $corner]
  set files {}
  foreach vt $vt_names {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $files
}

# The SRAM models are typical only and serve every corner
set macro_names  {fakeram7_256x32 fakeregfile_64x64}

proc macro_libs {} {
  global lib_dir macro_names
  set files {}
  foreach name $macro_names {
    lappend files $lib_dir/$name.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs   {}
foreach name $macro_names {
  lappend macro_lefs $lef_dir/$name.lef
}

set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach    30
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}
set port_buffer  BUFx2_ASAP7_75t_L
set clock_gate   ICGx1_ASAP7_75t_R

# Outline and macro steps: the die width is a multiple of the site and of
# the M5, M6 and M7 pitches; macros sit on the M4 track grid in y
set width_step   1.728
set macro_x_step 0.432
set macro_y_step 0.048

# ----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ----------------------------------------------------------------------------

# The kit's own exclusions (sub-unit drive strengths, scan flops and clock
# gates, which are placed on purpose), plus every flop that has no scan twin
# or has an asynchronous pin: DFFHQx4 in particular is otherwise chosen for
# every register. The RVT exclusive-or cells are left out because their FF
# view has other arcs than their SS view, and the timer then drops them.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  ASYNC_DFF*
  DHL*
  DLL*
  XOR2*_ASAP7_75t_R
  XNOR2*_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# Each mapped flop and the scan flop that replaces it; SDFH has only QN
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ----------------------------------------------------------------------------
# Session helpers (OpenROAD)
# ----------------------------------------------------------------------------

proc stage_file {stage} {
  global build_dir
  return $build_dir/$stage.odb
}

proc read_corner_libs {corners} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl

  # The typical SRAM views are read once for each corner on purpose, and
  # the RVT exclusive-or cells whose FF arcs differ are never used
  suppress_message STA 1140
  suppress_message STA 1111

  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [stdcell_libs $corner] [macro_libs] [block_libs $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# Views of hardened blocks below this level, from settings
proc block_libs {corner} {
  global block_views corner_code
  set files {}
  foreach {name folder} $block_views {
    lappend files $folder/${name}_[dict get $corner_code $corner].lib
  }
  return $files
}

proc block_lefs {} {
  global block_views
  set files {}
  foreach {name folder} $block_views {
    lappend files $folder/$name.lef
  }
  return $files
}

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs [block_lefs]] {
    read_lef $file
  }
}

proc set_parasitic_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # Clock nets run on M5 with the tree's own rule, and the kit's clock
  # estimate of 51 ohm/um is nearer M2, so it overstates insertion delay.
  set_wire_rc -clock -layer M5
}

# Extraction takes each cut layer's resistance from the database, where the
# technology LEF leaves it at zero. The kit's per-cut values (kilohms in the
# platform's RC file) are set in ohms, as the sign-off extraction sets them,
# so that extracted timing in the flow reads the same vias as sign-off.
proc set_cut_resistances {} {
  global platform_dir
  set tech [ord::get_db_tech]
  set handle [open $platform_dir/setRC.tcl]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "set_cut_resistances: no cut layer $name"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    error "set_cut_resistances: no via resistance in $platform_dir/setRC.tcl"
  }
}

# Extraction of the routed database, written as one SPEF a corner under
# the name given (build/LEVEL/NAME_CORNER.spef) and read back per corner.
# The kit has one set of extraction rules, so the corners' files are equal.
proc extract_and_annotate {name} {
  global platform_dir build_dir
  set_cut_resistances
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner {ss ff tt} {
    write_spef $build_dir/${name}_$corner.spef
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}

# Every get_* in an SDC must match, so a renamed port or cell stops the run
# instead of leaving a path unconstrained.
proc read_sdc_strict {files} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
      set found [::loose_@COMMAND@ {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "SDC: @COMMAND@ $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

proc load_stage {stage {corners {ss ff}}} {
  global sdc_files
  read_corner_libs $corners
  read_db [stage_file $stage]
  read_sdc_strict $sdc_files
  set_parasitic_model
}

# Repair and sizing keep to the synthesis exclusions, except that scan flops
# and clock gates may be resized, and to LVT. A stage that lets SLVT in
# releases it itself.
proc set_repair_cells {} {
  global dont_use
  foreach pattern $dont_use {
    if {$pattern ni {SDF* ICG*}} {
      set_dont_use [get_lib_cells -quiet $pattern]
    }
  }
  set_dont_use [get_lib_cells -quiet *_ASAP7_75t_R]
  set_dont_use [get_lib_cells -quiet *_ASAP7_75t_SL]
}

# Hold is repaired for functional paths with scan_en low and then for shift
# paths from QN to SI with scan_en high. The enable is never left free,
# because its own paths to the SE pins are constant in both modes, and
# their hold misses would stop the repair short of its margin.
proc repair_hold {hold_margin setup_margin} {
  foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  }
  set_case_analysis 0 [get_ports scan_en]
}

proc save_stage {stage} {
  write_db [stage_file $stage]
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    return $tag
  }
  return ""
}
