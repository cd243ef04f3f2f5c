switch $constraint_mode {
  func_hi - flow {
    set clock_name core_clk
    set period 888.9
    set top_share 0.40
  }
  func_lo {
    set clock_name core_clk
    set period 1333.3
    set top_share 0.40
  }
  scan_shift {
    set clock_name scan_clk
    set period 10000.0
    set top_share 0.55
  }
  default {
    error "constraint_mode $constraint_mode is not func_hi, func_lo, scan_shift or flow"
  }
}

# CLOCK
create_clock -name $clock_name -period $period [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 10.0) / 10.0}] [get_clocks $clock_name]
set_clock_uncertainty -hold 8.0 [get_clocks $clock_name]

# CASE ANALYSIS
switch $constraint_mode {
  func_hi - func_lo {
    # Functional modes run with the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
  }
  scan_shift {
    # Shift holds the scan enable high, which also turns every row clock gate on.
    set_case_analysis 1 [get_ports scan_en]
  }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set data_inputs [get_ports -filter "direction == input" {rst_n xbar_* pix_ready scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
# Views for the top are written without the clock port's driver, because write_timing_model adds it to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 5.0 [all_outputs]

# PORT BUDGETS
# Delays count from the lane's mean register arrival. Every core register of the top and the lanes sits in one
# 100 ps skew window, so the top's register at the far end of a lane port may be up to 100 ps from that mean.
# Registered ports: the top's side is the 100 ps, a clock-to-Q of about 55 ps and under 35 um of wire in the band
# below the lane, about 185 ps, so the top gets 30% of the period (267 ps in func_hi).
# rst_n and scan_en are broadcast from the west edge and may cross the die, so the top gets half the period.
# Pixel port: the top's own budget at the die pins (40%, 55% in shift), 25 ps for the top's wire and the pix_valid
# gate, and the 100 ps, so 481 ps in func_hi and 658 ps in func_lo. The same 100 ps on the hold side means the lane
# holds its pixel outputs until 100 ps after its mean and accepts pix_ready 100 ps before it.
# In shift the last lane register of a chain drives the top's scan_out pin at the west edge, 500 ps of wire away.
set skew 100.0
set registered_budget [expr {0.30 * $period}]
set broadcast_budget [expr {0.50 * $period}]
set pixel_budget [expr {$top_share * $period + 25.0 + $skew}]
if {$constraint_mode eq "scan_shift"} {
  set chain_budget [expr {$top_share * $period + 500.0 + $skew}]
} else {
  set chain_budget $registered_budget
}

source /opt/signoff/sdc.tcl
set lane_edge [at_mean_arrival $clock_name]

set registered_inputs [get_ports -filter "direction == input" {xbar_* scan_in*}]
set_input_delay {*}$lane_edge -max $registered_budget $registered_inputs
set_input_delay {*}$lane_edge -min 0.0 $registered_inputs

set broadcast_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$lane_edge -max $broadcast_budget $broadcast_inputs
set_input_delay {*}$lane_edge -min 0.0 $broadcast_inputs

# SCAN ENABLE IN THE FLOW
if {$constraint_mode eq "flow"} {
  # The flow leaves scan_en free so that shift paths get hold repair. Every sign-off mode holds it, and it
  # changes only between shift and capture, so its tree to all scan flops gets one more period and no hold padding.
  set_max_delay -ignore_clock_latency [expr {$broadcast_budget + $period}] -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

set_input_delay {*}$lane_edge -max $pixel_budget [get_ports pix_ready]
set_input_delay {*}$lane_edge -min [expr {-$skew}] [get_ports pix_ready]

set registered_outputs [get_ports {xbar_credit lane_idle lane_error}]
set_output_delay {*}$lane_edge -max $registered_budget $registered_outputs
set_output_delay {*}$lane_edge -min 0.0 $registered_outputs

set pixel_outputs [get_ports {pix_valid pix_data* pix_last}]
set_output_delay {*}$lane_edge -max $pixel_budget $pixel_outputs
set_output_delay {*}$lane_edge -min [expr {-$skew}] $pixel_outputs

set_output_delay {*}$lane_edge -max $chain_budget [get_ports scan_out*]
set_output_delay {*}$lane_edge -min 0.0 [get_ports scan_out*]
