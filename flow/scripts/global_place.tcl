source [file dirname [info script]]/common.tcl

read_db $build/2_3_pdn.odb
read_constraints
set_dont_use $dont_use_cells

# SETTINGS
set density [dict get {bsm_lane 0.66 bsm_top 0.62} $level]
set placement_args [list -density $density -pad_left 1 -pad_right 1]

# TIES
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 5 [get_lib_pins */$tie]
}

# ABC's buffers go, so that timing-driven placement sees the real netlist.
remove_buffers

# PORT BUFFERS
buffer_ports

# COARSE PLACEMENT AND PINS
global_placement -skip_io {*}$placement_args
if { $level == "bsm_lane" } {
  set_io_pin_constraint -region top:* -pin_names [get_ports {pix_valid pix_ready pix_data* pix_last}]
  set_io_pin_constraint -region bottom:* -pin_names [get_ports {rst_n xbar_* lane_idle lane_error scan_*}]
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
}

# PLACEMENT
# The placer's own congestion estimate counts the lanes' obstructed layers as
# full, and at the top it inflated cells for 2,000 iterations while global
# routing found no overflow. Only the lane is placed routability driven.
if { $level == "bsm_lane" } {
  lappend placement_args -routability_driven
}
global_placement -timing_driven {*}$placement_args

estimate_parasitics -placement

report_design_area
report_wns
report_tns

write_db $build/3_1_gpl.odb
