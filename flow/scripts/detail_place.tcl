source [file dirname [info script]]/common.tcl

read_db $build/3_3_resize.odb
read_constraints
set_dont_use $dont_use_cells

# LEGALIZATION
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# Repair buffers that landed over a macro move up to 30 um in legalization,
# so setup is repaired once more on the legal placement, which moves little.
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/3_place.odb
