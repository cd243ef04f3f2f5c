source [file dirname [info script]]/common.tcl

read_db $build/3_place.odb
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Creates a clock buffer at x y (um) on an input net and returns its output
# net.
proc clock_buffer { name input x y } {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Returns the mean arrival of the rising core clock at the pins, at the slow
# corner. Only clock paths count, not the gates' enables.
proc mean_clock_at_pins { pins } {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $arrival core_clk slow] } {
      error "no core_clk arrival at [get_full_name $pin]: $arrival"
    }
    set sum [expr {$sum + [sta::time_sta_ui [dict get $arrival core_clk slow]]}]
  }
  return [expr {$sum / [llength $pins]}]
}

if { $level == "bsm_top" } {
  set core_root [[sta::sta_to_db_pin [get_pins u_clocking/u_core_tmux/u_ao/Y]] getNet]

  # LANE GATES
  # Each lane's root gate sits just under the lane's clock pin, at the middle
  # of its south edge. The gates come off the core root while the tree
  # builder runs and get a tree of their own below.
  set gates {}
  set gate_x {}
  for {set engine 0} {$engine < 8} {incr engine} {
    set lane [$block findInst u_lane$engine]
    set pin_box [[$lane findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set gate [sta::sta_to_db_inst [get_cells u_lane_gate$engine/u_icg]]
    set gate_y [expr {[[$lane getBBox] yMin] - round(2.7 * $dbu)}]
    $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $gate_y
    [$gate findITerm CLK] disconnect
    lappend gates $gate
    lappend gate_x [expr {$pin_x / double($dbu)}]
  }

  # SRAM CLOCKS
  # The tree builder puts macros on a tree of their own, clocked well before
  # the registers. The SRAMs' clock pins come off the root too and are hung
  # on the register tree's nearest leaf afterwards.
  set srams {}
  foreach inst [$block getInsts] {
    if { [string match fakeram7_* [[$inst getMaster] getName]] } {
      [$inst findITerm clk] disconnect
      lappend srams $inst
    }
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

if { $level == "bsm_top" } {
  # Leaf nets of the core tree: the tree builder's leaf nets reached from the
  # root through buffers. Its dummy loads drive no net.
  set leaves {}
  set pending [list $core_root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [string match BUF* [$master getName]] } {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [$master isSequential] } {
        incr registers
      }
    }
    if { $registers > 0 && [string match clknet_leaf_* [$net getName]] } {
      lappend leaves $net
    }
  }
  foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    lassign [$clock_pin getAvgXY] found x y
    set nearest ""
    foreach net $leaves {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lassign [$iterm getAvgXY] found driver_x driver_y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if { $nearest == "" || $distance < $best } {
            set nearest $net
            set best $distance
          }
        }
      }
    }
    $clock_pin connect $nearest
    puts "[$sram getName] clock on [$nearest getName], [expr {$best / $dbu}] um from its driver"
  }

  # TRUNK AND LANE TREE
  # From the clock mux at the west edge a trunk of buffers runs east along the
  # band under the lanes to the die centre. There a balanced binary tree of
  # equal wires fans out to the eight lane gates, which lie in a row.
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set trunk_y [expr {$gate_y / double($dbu) - 4.32}]
  lassign [[sta::sta_to_db_inst [get_cells u_clocking/u_core_tmux/u_ao]] getLocation] mux_x
  set mux_x [expr {$mux_x / double($dbu) + 2.0}]
  set trunk_steps 4
  set net $core_root
  for {set step 0} {$step <= $trunk_steps} {incr step} {
    set x [expr {$mux_x + ($centre_x - $mux_x) * $step / $trunk_steps}]
    set net [clock_buffer clock_trunk_$step $net $x $trunk_y]
  }
  set branches [list [list $net {0 1 2 3 4 5 6 7}]]
  for {set tier 1} {$tier <= 2} {incr tier} {
    set next {}
    foreach branch $branches {
      lassign $branch net engines
      set half [expr {[llength $engines] / 2}]
      foreach part [list [lrange $engines 0 [expr {$half - 1}]] [lrange $engines $half end]] {
        set x 0.0
        foreach engine $part {
          set x [expr {$x + [lindex $gate_x $engine] / [llength $part]}]
        }
        lappend next [list [clock_buffer clock_lane_tree_${tier}_[lindex $part 0] $net $x $trunk_y] $part]
      }
    }
    set branches $next
  }
  foreach branch $branches {
    lassign $branch net engines
    foreach engine $engines {
      [[lindex $gates $engine] findITerm CLK] connect $net
    }
  }
  global_connect
}
set_placement_padding -global -left 0 -right 0
detailed_placement

# LANE BALANCE
# The lanes' registers sit the lane's own insertion delay (written with its
# views) past the lane pins. Delay buffers go in at the root of whichever
# side is early, the core tree or the trunk, until the top's registers are on
# average as late as the lanes'. Times are read at the slow corner.
if { $level == "bsm_top" } {
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  set file [open $::env(BUILD_DIR)/bsm_lane/bsm_lane_clock_slow.txt]
  set lane_insertion [string trim [read $file]]
  close $file
  lassign [[sta::sta_to_db_inst [get_cells u_clocking/u_core_tmux/u_ao]] getLocation] x y
  set delay_location [list [expr {$x / double($dbu) + 2.0}] [expr {$y / double($dbu)}]]
  for {set added 0} {$added < 40} {incr added} {
    set lanes [expr {[mean_clock_at_pins [get_pins u_lane*/clk]] + $lane_insertion}]
    set registers [mean_clock_arrival core_clk slow]
    puts [format "lane registers %.1f ps, top registers %.1f ps" $lanes $registers]
    set early_loads {}
    foreach pin [get_pins -of_objects [get_nets [$core_root getName]] -filter "direction == input"] {
      set is_trunk [string match clock_trunk_0/* [get_full_name $pin]]
      if { $is_trunk == ($lanes < $registers) } {
        lappend early_loads $pin
      }
    }
    if { abs($lanes - $registers) < 12.0 } {
      break
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$core_root getName]] -load_pins $early_loads \
      -location $delay_location -buffer_name clock_balance -net_name clock_balance
    estimate_parasitics -placement
  }
  puts "lane balance: $added delay buffers"
  detailed_placement
}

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
# The top's control inputs count from cfg_clk_out, and after the tree their
# launch carries its propagated latency (1.3 ns) while their bound to the core
# registers ignores clock latency. Repair leaves those bounds alone, because
# no buffer can meet them. They are the constraints' to settle.
if { $level == "bsm_top" } {
  set_false_path -setup -from [get_ports {scan_in* *_rst_n clk_sel}]
}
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
