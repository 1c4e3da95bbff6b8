# ============================================================================
# trial_abstract.tcl : partition abstract of a floorplan for an outline trial
# ============================================================================
#
# DB=build/vai_partition/pdn.odb LEF=file openroad -no_init -exit scripts/trial_abstract.tcl
#
# Writes the abstract of a partition database that has its outline, pins and
# power grid but no placed logic, with every occupied layer obstructed, as
# the views stage does for a routed partition. An outline trial of the top
# reads it in place of the partition's own abstract, with the timing views
# of an earlier build standing in.

foreach name {DB LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ABSTRACT FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(DB)]} {
  puts "ABSTRACT FAIL: $::env(DB) does not exist"
  exit 1
}
read_db $::env(DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
set die [[ord::get_db_block] getDieArea]
puts [format "ABSTRACT PASS: %s, %.3f x %.3f um, %d pins" $::env(LEF) \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength [[ord::get_db_block] getBTerms]]]
