# The top's timing repair after the tree, one corner per session (REPAIR and
# CORNERS from the Makefile): setup at the slow corner, then hold at the fast
# corner. With several corners loaded, OpenSTA mixes the corners' source
# latencies of the generated clocks core_clk and cfg_clk, so the flow's
# two-corner repair chased setup and hold misses that sign-off, one corner at
# a time, does not have (runs/top_clock_tree.rst).
source [file dirname [info script]]/common.tcl

set repair $::env(REPAIR)
set inputs [dict get {setup 4_1_tree hold 4_2_setup} $repair]
set result [dict get {setup 4_2_setup hold 4_cts} $repair]
if { [llength $corners] != 1 } {
  error "top_repair.tcl repairs one corner per session, not $corners"
}

read_db $build/$inputs.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

if { $repair == "setup" } {
  # Setup is repaired with the test pins at 0, as in func_hi.
  set_case_analysis 0 [get_ports $test_pins]
  report_worst_slack -max
  report_tns
  repair_design
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 200
  detailed_placement
  estimate_parasitics -placement
  report_design_area
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
} else {
  # Hold is repaired with the test pins free, so that shift paths are
  # included, and with a margin of 4 ps, because flat timing reads a lane's
  # hold 4 to 6 ps worse than the lane alone. The hold buffers (HB) are freed
  # for this repair only.
  report_worst_slack -min
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 4 -max_buffer_percent 40
  set_dont_use [get_lib_cells */HB*]
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement
  report_design_area
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}

write_db $build/$result.odb
