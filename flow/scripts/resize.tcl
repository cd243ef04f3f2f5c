source [file dirname [info script]]/common.tcl

read_db $build/3_2_scan.odb
read_constraints
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ELECTRICAL
repair_design -verbose
estimate_parasitics -placement

# SETUP
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns

write_db $build/3_3_resize.odb
