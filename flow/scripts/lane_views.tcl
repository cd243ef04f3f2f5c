source [file dirname [info script]]/common.tcl

read_db $build/3_place.odb

# CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, so the
# constraints leave it out for the views.
set ::timing_view 1
read_constraints
estimate_parasitics -placement

# VIEWS
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $build/bsm_lane.lef
}
write_timing_model -library_name bsm_lane_$corner -cell_name bsm_lane $build/bsm_lane_$corner.lib
