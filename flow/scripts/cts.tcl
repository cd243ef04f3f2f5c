# The lane's clock tree and its repair. The top's tree and repairs are in
# top_tree.tcl and top_repair.tcl.
source [file dirname [info script]]/common.tcl

read_db $build/3_place.odb
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

set_placement_padding -global -left 0 -right 0
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean register arrival once the tree is built, so
# the constraints are read again on the propagated clocks.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# REPAIR
# Setup is repaired with the test pins at 0. The lane's flow constraints time
# scan_en at half a period through its 7,000-pin tree, a path that no mode
# times. Hold is repaired with the test pins free, so that shift paths are
# included, and with a margin of 4 ps at both corners, because inside the top
# flat timing reads a lane's hold 4 to 6 ps worse than the lane alone. About
# 2,000 scan links lie within 4 ps, and each costs a buffer. The hold buffers
# (HB) are freed for this repair only. They give the most delay for their
# area, and the lane's pixel port must hold its outputs 100 ps past the mean
# clock arrival, which takes several buffers on each output.
set_case_analysis 0 [get_ports $test_pins]
report_clock_skew -setup -scenes slow
report_worst_slack -max
report_tns
write_db $build/4_1_tree.odb
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports $test_pins]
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
set_case_analysis 0 [get_ports $test_pins]
report_clock_skew -setup -scenes slow
report_worst_slack -max
report_tns

write_db $build/4_cts.odb
