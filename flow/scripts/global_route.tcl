source [file dirname [info script]]/common.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports $test_pins]

# GLOBAL ROUTE
global_route -congestion_report_file $build/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# As after the tree, setup is repaired with the test pins at 0 and hold with
# them free. In the lane only the nets that the repair touched are routed
# again. At the top the incremental route after repair ended with congestion
# (GRT-0116) where the first route had none, so the top is routed again whole.
set incremental [expr {$level ne "bsm_top"}]
if { $incremental } {
  global_route -start_incremental
}
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports $test_pins]
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 4 -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*]
detailed_placement
if { $incremental } {
  global_route -end_incremental -congestion_report_file $build/5_1_grt.repair.congestion.rpt
} else {
  global_route -congestion_report_file $build/5_1_grt.repair.congestion.rpt -verbose
}
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this only confirms that.
check_antennas

estimate_parasitics -global_routing
report_design_area
report_worst_slack -min
set_case_analysis 0 [get_ports $test_pins]
report_worst_slack -max
report_tns

write_db $build/5_1_grt.odb
