# ============================================================================
# finish.tcl : filler cells, final database, netlist and GDS
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set_thread_count 8

set reports $build_dir/reports

# Defaults for a level whose settings leave these out
foreach {name value} {fill_cells {FILLER FILLERxp5} gds_allow_empty {}} {
  if {![info exists $name]} {
    set $name $value
  }
}

read_db [stage_file eco]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Every flavour's fillers, since a gap beside an SLVT cell takes an SLVT one
set fillers {}
foreach tag $vt_tags {
  foreach name $fill_cells {
    lappend fillers ${name}_ASAP7_75t_$tag
  }
}
filler_placement -prefix FILLER_ $fillers
check_legal finish
set filler_count 0
foreach inst [$block getInsts] {
  incr filler_count [string match FILLER_* [$inst getName]]
}
puts "finish: $filler_count filler cells"
check_supplies finish

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

save_stage final
write_def $build_dir/final.def

# Taps and fillers have no signal pin and no model
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Kit cells, then any SRAM or hardened block that has a layout
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach name $macro_names {
  if {[file exists $platform_dir/gds/$name.gds]} {
    lappend cell_gds $platform_dir/gds/$name.gds
  }
}
foreach {name folder} $block_views {
  lappend cell_gds $project_dir/build/$name/final.gds
}

# A failing script stops the stage with its own report shown
proc run_python {report script args} {
  set failed [catch {exec $::env(PYTHON_EXE) $script {*}$args > $report 2>@1}]
  puts [exec cat $report]
  if {$failed} {
    error "finish: [file tail $script] failed, see $report"
  }
}

run_python $reports/finish_stream.rpt $flow_dir/gds/stream.py \
  --tech $platform_dir/KLayout/asap7.lyt --def $build_dir/final.def --top $design \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs {*}[block_lefs] \
  --gds {*}$cell_gds --allow-empty [join $gds_allow_empty |] --out $build_dir/final.gds

run_python $reports/finish_gds.rpt $flow_dir/gds/count_cells.py $build_dir/final.gds \
  --top $design --instances [llength [$block getInsts]] --allow-empty [join $gds_allow_empty |]
