source [file dirname [info script]]/common.tcl

# The routed lane gives the views that the top is built on. Views of the
# placed lane (STAGE=3_place), with ideal clocks, go to a folder of their own
# for checks that must not wait for routing.
set stage 6_final
if { [info exists ::env(STAGE)] } {
  set stage $::env(STAGE)
}
read_db $build/$stage.odb

# CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, so the
# constraints leave it out for the views.
set ::timing_view 1
if { $stage == "6_final" } {
  set ::clock_tree_built 1
  read_constraints
  read_spef $build/6_final.spef
  set views $build
} else {
  read_constraints
  estimate_parasitics -placement
  set views $build/placed_views
  file mkdir $views
}

# CLOCK
# The top balances its own tree against the lanes' registers, so the lane's
# mean clock arrival goes with its views.
set file [open $views/bsm_lane_clock_$corner.txt w]
puts $file [mean_clock_arrival core_clk]
close $file

# VIEWS
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/bsm_lane.lef
}
write_timing_model -library_name bsm_lane_$corner -cell_name bsm_lane $views/bsm_lane_$corner.lib
