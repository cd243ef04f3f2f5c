# The top's global route in two sessions (STEP from the Makefile). The first
# loads the slow corner alone and repairs design rules and setup. The second
# loads both corners and repairs hold: with the slow corner alone, the fast
# corner's hold at the SRAMs' write data was left at -112 ps after global
# route (runs/top_sram_clocks.rst).
source [file dirname [info script]]/common.tcl

set step $::env(STEP)
set inputs [dict get {setup 4_cts hold 5_0_grt} $step]
set result [dict get {setup 5_0_grt hold 5_1_grt} $step]
set expected [dict get {setup {slow} hold {slow fast}} $step]
if { $corners != $expected } {
  error "top_global_route.tcl runs $step with the corners $expected, not $corners"
}

read_db $build/$inputs.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

# TRUNK LAYERS
# The router has one layer range for every clock net, and left the tap tree's
# trunk on M4 to M6 (0.7% of M7 used), where its double width gained nothing
# (runs/top_clock_taps.rst). While it routes, the nets under the trunk rule
# are the only clock nets, on M6 and M7, and the other clock nets route as
# signals. A top without the rule routes as before.
proc route_global { args } {
  global max_layer
  set others {}
  set trunk 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [$rule getName] eq "clock_trunk" } {
      incr trunk
    } else {
      lappend others $net
    }
  }
  if { $trunk > 0 } {
    foreach net $others {
      $net setSigType SIGNAL
    }
    set_routing_layers -signal M2-$max_layer -clock M6-$max_layer
    puts "trunk layers: $trunk nets on M6-$max_layer, [llength $others] other clock nets as signals"
  }
  global_route {*}$args
  if { $trunk > 0 } {
    foreach net $others {
      $net setSigType CLOCK
    }
    set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  }
}

if { $step == "setup" } {
  route_global -congestion_report_file $build/5_0_grt.congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns

  # REPAIR
  # Design rules are repaired with the test pins free: under case analysis
  # repair_design passes over the scan enable and the test clocks, whose
  # nets then reached 995 ps of slew at the cloned clock gates' SE pins.
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports $test_pins]
  repair_timing -setup -setup_margin 5 -repair_tns 100
  detailed_placement
} else {
  estimate_parasitics -global_routing
  foreach corner_name $corners {
    report_checks -path_delay min -corner $corner_name -group_path_count 5 -endpoint_path_count 1 -format end
  }
  report_worst_slack -min

  # REPAIR
  # Test pins are free, so that shift paths are included.
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 4 -max_buffer_percent 40
  set_dont_use [get_lib_cells */HB*]
  detailed_placement
}

# ROUTE AGAIN
# The incremental route after repair ended with congestion (GRT-0116) where
# the first route had none, so the top is routed again whole.
route_global -congestion_report_file $build/$result.congestion.rpt -verbose
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_design_area
report_worst_slack -min
if { $step == "hold" } {
  foreach corner_name $corners {
    report_checks -path_delay min -corner $corner_name -group_path_count 5 -endpoint_path_count 1 -format end
  }
}
set_case_analysis 0 [get_ports $test_pins]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators

# TAP TREE SEGMENTS
# The trunk's layers show only in global-route parasitics, so a tap tree's
# segments are printed here, with the slow corner alone.
if { $step == "setup" && [[ord::get_db_block] findInst clock_root] != "NULL" } {
  source [file dirname [info script]]/clock_procs.tcl
  set file [open $::env(BUILD_DIR)/bsm_lane/bsm_lane_clock_slow.txt]
  set lane_insertion [string trim [read $file]]
  close $file
  puts [report_clock_segments $lane_insertion]
}

write_db $build/$result.odb
