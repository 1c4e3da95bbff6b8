# ============================================================================
# pdn.tcl : vai_top power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine and mesh
# ----------------------------------------------------------------------------

# Rails exist only in the spine and channel rows. The M7 straps run the
# full height, over the partitions too, and M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch $strap_m7_spine_pitch -offset $strap_m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
  -pitch $strap_m8_pitch -offset $strap_m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
  -pitch $strap_m9_pitch -offset $strap_m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Each stack from a rail to an M7 strap is two cuts wide, and so are its
# landings on M3 to M6. At the strap's full width they were 0.5 um, and a
# cell under a strap had no M3 track across its rails for 14 tracks. The
# router's first iteration left 2,260 M3 shorts against those landings
# (runs/top_route.rst, section 4).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7 \
  -max_columns $stack_columns_m2_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The M7 straps land on each partition's M6 supply pins. Over the
# partitions they come from a grid for each column of partitions, at half
# the spine's pitch and in line with the spine's straps, with an offset
# that counts from the copy's own edge. In
# the spine, every strap takes a stacked via to each rail, and at the
# halved pitch those stacks left the detailed router some 2,500 violations
# after nine iterations. The grid's halo is half a row, because at the
# placement halo the stacked vias on the spine's outer rails touched it and
# were left out, which cut the outer VSS rails off the straps.
foreach {column copies} {west {u_partition_sw u_partition_nw} east {u_partition_se u_partition_ne}} {
  set edge [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $copies 0]] getBBox] xMin]]
  set offset [expr {fmod($strap_m7_offset - $edge, $strap_m7_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $strap_m7_pitch}]
  }
  define_pdn_grid -name partitions_$column -voltage_domains CORE -macro -instances $copies \
    -halo [lrepeat 4 $pdn_macro_halo]
  add_pdn_stripe -grid partitions_$column -layer M7 -width $strap_m7_width \
    -spacing $strap_m7_spacing -pitch $strap_m7_pitch -offset $offset

  # The drop analysis feeds each partition's current into its M6 pins at
  # their centres, midway along the partition. In the east copies a pair
  # stands 0.4 um either side of that centre; in the west copies the
  # nearest pair was 2.0 to 2.8 um away, and that M6 run gave the SW copy
  # its 17.3 mV VSS drop against 14.8 mV in the SE copy (sixth build,
  # runs/top_route.rst, section 8). Such a column gets a pair of its own
  # that straddles the centre as in the east copies. The VSS strap's
  # centre line stands at the offset, its VDD partner one width and
  # spacing on.
  set box [[[ord::get_db_block] findInst [lindex $copies 0]] getBBox]
  set centre [expr {($edge + [ord::dbu_to_microns [$box xMax]]) / 2}]
  set pair_step [expr {$strap_m7_width + $strap_m7_spacing}]
  set phase [expr {fmod($centre - $edge - $offset, $strap_m7_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $strap_m7_pitch}]
  }
  set distance [expr {min(abs($phase - $pair_step / 2), abs($phase - $strap_m7_pitch - $pair_step / 2))}]
  if {$distance <= $strap_m7_centre_tolerance} {
    puts "pdn: $column partitions' M6 centre at [format %.3f $centre] um lies [format %.3f $distance] um from the middle of a pair"
  } else {
    set centre_offset [format %.3f [expr {$centre - $edge - $pair_step / 2}]]
    puts "pdn: $column partitions' M6 centre at [format %.3f $centre] um, [format %.3f $distance] um from the middle of a pair; centre pair at offset $centre_offset"
    add_pdn_stripe -grid partitions_$column -layer M7 -width $strap_m7_width \
      -spacing $strap_m7_spacing -pitch [expr {2 * ($centre - $edge)}] -offset $centre_offset
  }
  add_pdn_connect -grid partitions_$column -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  add_pdn_connect -grid partitions_$column -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
}

pdngen
