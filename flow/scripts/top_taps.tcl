# The top's clock tree, before any repair. One corner (slow) is loaded:
# with several corners in one session, OpenSTA mixes the corners' source
# latencies of the generated clocks core_clk and cfg_clk (slow data against a
# fast capture edge), which read 146 ps of setup and up to 830 ps of hold that
# no single-corner session shows (runs/top_clock_tree.rst).
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_procs.tcl

read_db $build/3_place.odb
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# SCAN OUTPUT BUFFERS
# A scan_out port that was tied when the ports were buffered is joined to its
# lane's scan_out pin directly by the stitching. It gets a buffer at the port.
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set buffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { !$buffered } {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 1.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
      -location [list $x $y] -buffer_name [string map {[ _ ] _} [$bterm getName]]buffer_
  }
}

# Creates a clock buffer at x y (um) on an input net and returns its output
# net.
proc clock_buffer { name input x y { master BUFx16f_ASAP7_75t_SL } } {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Returns the mean arrival of the rising core clock at the pins. Only clock
# paths count, not the gates' enables.
proc mean_clock_at_pins { pins } {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $arrival core_clk] || [dict size [dict get $arrival core_clk]] != 1 } {
      error "no single-corner core_clk arrival at [get_full_name $pin]: $arrival"
    }
    set seconds [lindex [dict values [dict get $arrival core_clk]] 0]
    set sum [expr {$sum + [sta::time_sta_ui $seconds]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Moves an instance next to (right of) another one.
proc place_beside { inst anchor { dx 0.0 } { dy 0.0 } } {
  global dbu
  lassign [$anchor getLocation] x y
  $inst setLocation [expr {$x + [[$anchor getMaster] getWidth] + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
  $inst setPlacementStatus PLACED
}

set clocking u_clocking
set core_root [[sta::sta_to_db_pin [get_pins $clocking/u_core_tmux/u_ao/Y]] getNet]

# CLOCK MUX CHAIN
# Placement pulls the core test mux towards its sinks, and the tree builder's
# wire repair then buffered the clock mux output as a long wire (three
# buffers, about 100 ps). The test mux goes back beside the mux's OR gate,
# and the chain's cells get SLVT and stronger drives, as the plan allows for
# the mux chain and the trunk.
set clock_or [sta::sta_to_db_inst [get_cells $clocking/u_clock_mux/u_or]]
set core_tmux [sta::sta_to_db_inst [get_cells $clocking/u_core_tmux/u_ao]]
place_beside $core_tmux $clock_or
foreach {cell master} [list \
    $clocking/u_clock_mux/u_gate_hi/u_icg ICGx4_ASAP7_75t_SL \
    $clocking/u_clock_mux/u_gate_lo/u_icg ICGx4_ASAP7_75t_SL \
    $clocking/u_clock_mux/u_or OR2x6_ASAP7_75t_SL \
    $clocking/u_core_tmux/u_ao AO22x2_ASAP7_75t_SL \
    $clocking/u_cfg_tmux/u_ao AO22x2_ASAP7_75t_SL] {
  replace_cell [get_cells $cell] [get_lib_cells $master]
}

# CFG DIVIDER
# The divider is a clock generator, not a sink of the core tree. Its flop
# comes off the root for the tree builder and is clocked from the first trunk
# buffer. The flop, the inverter after it and the cfg test mux sit together
# beside the trunk's first buffer, so that the inverter and the mux drive no
# long wire.
set divider_pins {}
set divider_cells {}
foreach pin [get_pins $clocking/u_cfg_div/*/CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [$iterm getNet] == $core_root } {
    $iterm disconnect
    lappend divider_pins $iterm
    lappend divider_cells [$iterm getInst]
  }
}
if { [llength $divider_pins] != 1 } {
  error "expected one divider flop on the core root, found [llength $divider_pins]"
}
set divider [lindex $divider_cells 0]
set cfg_tmux [sta::sta_to_db_inst [get_cells $clocking/u_cfg_tmux/u_ao]]
# The cells between the divider's output and the cfg test mux's input.
set between {}
foreach iterm [$cfg_tmux getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set driver ""
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    }
  }
  if { $driver == "" || ![string match INV* [[$driver getMaster] getName]] } {
    continue
  }
  # Only the inverter after the divider's flop, not the test mux's own
  # inverter of scan_mode.
  set input_net [[$driver findITerm A] getNet]
  foreach other [$input_net getITerms] {
    if { [$other getInst] == $divider && [$other isOutputSignal] } {
      lappend between $driver
    }
  }
}
foreach inverter $between {
  replace_cell [get_cells [$inverter getName]] [get_lib_cells INVx4_ASAP7_75t_SL]
}
replace_cell [get_cells [$divider getName]] [get_lib_cells DFFHQNx2_ASAP7_75t_SL]
puts "cfg divider: [$divider getName], [llength $between] inverter(s) to the cfg test mux"

# LANE GATES
# Each lane's root gate sits just under the lane's clock pin, at the middle
# of its south edge. The gates come off the core root while the tree builder
# runs and are fed by the trunk and the lane tree.
set gates {}
set gate_x {}
for {set engine 0} {$engine < 8} {incr engine} {
  set lane [$block findInst u_lane$engine]
  set pin_box [[$lane findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  replace_cell [get_cells u_lane_gate$engine/u_icg] [get_lib_cells ICGx4_ASAP7_75t_SL]
  set gate [sta::sta_to_db_inst [get_cells u_lane_gate$engine/u_icg]]
  set gate_y [expr {[[$lane getBBox] yMin] - round(2.7 * $dbu)}]
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $gate_y
  [$gate findITerm CLK] disconnect
  lappend gates $gate
  lappend gate_x [expr {$pin_x / double($dbu)}]
}

# LANE LOCKUP LATCHES
# Each top chain enters its lane through a lockup latch on the launching
# flop's clock, which scan stitching put at that flop. The latch's output then
# crossed up to 300 um to the lane's scan_in pin in the half period after the
# falling edge (-162.5 ps in func_hi after setup repair). The latch moves just
# under the lane pin, so that the long wire lies ahead of it, where the path
# has a whole period.
set moved_latches 0
for {set engine 0} {$engine < 8} {incr engine} {
  set lane [$block findInst u_lane$engine]
  foreach chain {0 1} {
    set pin [$lane findITerm "scan_in\[$chain\]"]
    set net [$pin getNet]
    set latch ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match scan_lockup_* [[$iterm getInst] getName]] } {
        set latch [$iterm getInst]
      }
    }
    if { $latch == "" } {
      error "u_lane$engine scan_in\[$chain\] is not driven by a lockup latch"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$latch getMaster] getWidth] / 2}]
    $latch setLocation $x [expr {[[$lane getBBox] yMin] - round(1.08 * $dbu)}]
    $latch setPlacementStatus PLACED
    incr moved_latches
  }
}
puts "lane lockup latches moved under their lane pins: $moved_latches"

# CLOCK SINKS
# Every sink comes off the core test mux's output. The trunk, its taps, the
# lane gates and the SRAM clock drivers are built by script, and the tree
# builder works only below the taps.
set mux_net [[$core_tmux findITerm Y] getNet]
set top_sinks {}
foreach iterm [$mux_net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    if { ![string match fakeram7_* [[[$iterm getInst] getMaster] getName]] } {
      lappend top_sinks $iterm
    }
  }
}
set srams {}
foreach inst [$block getInsts] {
  if { [string match fakeram7_* [[$inst getMaster] getName]] } {
    set clock_pin [$inst findITerm clk]
    if { [$clock_pin getNet] != "NULL" } {
      $clock_pin disconnect
    }
    lappend srams $inst
  }
}
puts "core clock sinks for the local trees: [llength $top_sinks], SRAMs: [llength $srams]"

# DIVIDER GROUP
# The divider, its inverter and the cfg test mux sit together at the start
# of the trunk, and the divider is clocked from the root buffer.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set trunk_y [expr {$gate_y / double($dbu) - 4.32}]
lassign [$core_tmux getLocation] mux_x mux_y
set trunk_x0 [expr {$mux_x / double($dbu) + 2.0}]
$divider setLocation [expr {round(($trunk_x0 + 2.0) * $dbu)}] [expr {round($trunk_y * $dbu)}]
$divider setPlacementStatus PLACED
set previous $divider
foreach inverter $between {
  place_beside $inverter $previous
  set previous $inverter
}
place_beside $cfg_tmux $previous

# TRUNK
# From the root buffer beside the mux, two segments of 150 um reach the die
# centre. An H-tree of equal segments (146, 73 and 36 um) reaches a tap
# buffer beside each lane gate, so that the eight taps are matched by
# construction. A branch from the centre feeds the taps of the scheduler and
# bank row and of the fill path. At SS a BUFx24 stage costs about 24 ps
# before its wire, which on M6 at twice the width is about 16 ps for 150 um,
# so the trunk has few, long segments, and global route keeps it on M6 and M7.
set root [clock_buffer clock_root $mux_net [expr {$mux_x / double($dbu) + 1.0}] [expr {$mux_y / double($dbu)}] BUFx24_ASAP7_75t_SL]
foreach iterm $divider_pins {
  $iterm connect $root
}
set trunk_nets [list $root]
set net $root
for {set step 1} {$step <= 2} {incr step} {
  set net [clock_buffer clock_trunk_$step $net [expr {$trunk_x0 + ($centre_x - $trunk_x0) * $step / 2.0}] $trunk_y BUFx24_ASAP7_75t_SL]
  lappend trunk_nets $net
}
set trunk_end $net
set branches [list [list $trunk_end {0 1 2 3 4 5 6 7}]]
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
      set output [clock_buffer clock_h${tier}_[lindex $part 0] $net $x $trunk_y BUFx24_ASAP7_75t_SL]
      lappend trunk_nets $output
      lappend next [list $output $part]
    }
  }
  set branches $next
}

# TAPS
# Each lane's tap drives the lane gate and the local tree of the top's
# registers around it. The centre taps are reached through buffers of the
# same kind, one for each tier of the lanes' branches.
set taps {}
foreach branch $branches {
  lassign $branch net engines
  foreach engine $engines {
    set x [lindex $gate_x $engine]
    set tap [clock_buffer clock_tap_lane$engine $net [expr {$x - 3.0}] $trunk_y BUFx16f_ASAP7_75t_SL]
    lappend trunk_nets $tap
    [[lindex $gates $engine] findITerm CLK] connect $tap
    lappend taps [list lane$engine $tap $x $trunk_y]
  }
}
set centre_1 [clock_buffer clock_h1_centre $trunk_end $centre_x [expr {$trunk_y - 36.0}] BUFx24_ASAP7_75t_SL]
set centre_2 [clock_buffer clock_h2_centre $centre_1 $centre_x [expr {$trunk_y - 72.0}] BUFx24_ASAP7_75t_SL]
set centre_tap [clock_buffer clock_tap_centre $centre_1 $centre_x [expr {$trunk_y - 50.0}] BUFx16f_ASAP7_75t_SL]
set south_tap [clock_buffer clock_tap_south $centre_2 $centre_x [expr {$trunk_y - 110.0}] BUFx16f_ASAP7_75t_SL]
lappend trunk_nets $centre_1 $centre_2 $centre_tap $south_tap
lappend taps [list centre $centre_tap $centre_x [expr {$trunk_y - 50.0}]]
lappend taps [list south $south_tap $centre_x [expr {$trunk_y - 110.0}]]

# CLOCK GATES
# The tree builder puts three buffer levels under a gate of 128 registers,
# with leaves of 7 to 12. Each gate instead drives leaf buffers at the
# centroids of compact groups of its registers, is sized by their count and
# sits at their centroid, so that it goes to the tap above them.
set gate_count 0
set leaf_count 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $gates $inst] < 0 \
      && ![string match *u_clock_mux* [$inst getName]] } {
    incr leaf_count [gate_leaves $inst]
    incr gate_count
  }
}
puts "clock gates with leaf buffers: $gate_count, $leaf_count leaves"

# LOCAL ROOTS
# Each register, clock gate and lockup latch goes to its nearest tap. A
# local root buffer at the centroid of the tap's sinks starts its tree.
set assigned [dict create]
foreach iterm $top_sinks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set nearest ""
  foreach tap $taps {
    lassign $tap name net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if { $nearest == "" || $distance < $best } {
      set nearest $name
      set best $distance
    }
  }
  dict lappend assigned $nearest [list $iterm $x $y]
}
set local_nets {}
set local_roots {}
foreach tap $taps {
  lassign $tap name net tap_x tap_y
  if { ![dict exists $assigned $name] } {
    continue
  }
  set members [dict get $assigned $name]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  set local [clock_buffer clock_local_$name $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach member $members {
    [lindex $member 0] connect $local
  }
  lappend local_nets $local
  dict set local_roots $name $local
  puts [format "tap %s: %d sinks, local root at %.1f %.1f um" $name $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# LEAVES OF THE FREE REGISTERS
foreach net $local_nets {
  set name [string range [$net getName] 12 end]
  puts "local root $name: [free_leaves $net $name] registers on leaves"
}

# NON-DEFAULT RULE
# The trunk and its taps are routed at twice the width and spacing, which
# halves their resistance and keeps their neighbours off.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ROOT DRIVERS
# The cfg test mux is an AO22x2 cell, too weak for the wire to its tree.
set cfg_mux_net [[$cfg_tmux findITerm Y] getNet]
set cfg_loads {}
foreach iterm [$cfg_mux_net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    lappend cfg_loads $iterm
  }
}
lassign [$cfg_tmux getLocation] x y
set cfg_root [clock_buffer cfg_root_buffer $cfg_mux_net [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]]
foreach iterm $cfg_loads {
  $iterm connect $cfg_root
}
puts "cfg root: [free_leaves $cfg_root cfg] registers on leaves"
set fab_tmux [sta::sta_to_db_inst [get_cells $clocking/u_fab_tmux/u_ao]]
set fab_root [[$fab_tmux findITerm Y] getNet]
puts "fab root: [free_leaves $fab_root fab] registers on leaves"

set_placement_padding -global -left 0 -right 0
detailed_placement

# The tree builder's clock-net repair moved the core test mux to the centre
# of its loads (266 um east) and buffered the wire back to the OR gate. The
# chain's cells, the divider group, the lane gates and the scripted buffers
# are held in place while the tree is built.
set held [concat [list $clock_or $core_tmux $divider $cfg_tmux] $between $gates]
foreach net [concat $trunk_nets $local_nets [list $cfg_root]] {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend held [$iterm getInst]
    }
  }
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# LOCAL TREES
# The tree builder builds only the local roots, the cfg root and the fab
# root, with the gates and stand-ins as sinks. Its leaf buffers take up to 15
# sinks unless a fanout limit is set. A limit of 4 gave local trees of four
# levels, 271 ps from tap to the mean register, so the limit is 8.
set tree_nets {}
foreach net [concat $local_nets [list $cfg_root $fab_root]] {
  lappend tree_nets [$net getName]
}
set_max_fanout 8 [current_design]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list BUFx12f_ASAP7_75t_SL \
  -clk_nets [join $tree_nets " "] -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets
set_max_fanout 10000 [current_design]

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# SCAN CLOCK TO THE FAB TEST MUX
# scan_clk enters at the west edge and crosses the die to the fab test mux
# ahead of any tree. Buffers every 80 um carry it there.
# Returns 1 when a net is the scan_clk port's, directly or through buffers.
proc from_scan_clk { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "scan_clk" } {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}
set fab_pin ""
foreach iterm [$fab_tmux getITerms] {
  if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [from_scan_clk [$iterm getNet]] } {
    set fab_pin $iterm
  }
}
if { $fab_pin == "" } {
  error "scan_clk does not reach the fab test mux"
}
set scan_net [$fab_pin getNet]
set from_x ""
foreach iterm [$scan_net getITerms] {
  if { [$iterm isOutputSignal] } {
    lassign [$iterm getAvgXY] found from_x from_y
  }
}
if { $from_x == "" } {
  set box [[lindex [$scan_net getBTerms] 0] getBBox]
  set from_x [$box xMax]
  set from_y [$box yMin]
}
set from_x [expr {$from_x / double($dbu) + 2.0}]
set from_y [expr {$from_y / double($dbu)}]
lassign [$fab_pin getAvgXY] found to_x to_y
set to_x [expr {$to_x / double($dbu)}]
set to_y [expr {$to_y / double($dbu)}]
set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set steps [expr {max(1, int(ceil($length / 80.0)))}]
$fab_pin disconnect
set net $scan_net
for {set step 0} {$step < $steps} {incr step} {
  set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
  set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
  set net [clock_buffer scan_clk_fab_$step $net $x $y BUFx12f_ASAP7_75t_L]
}
$fab_pin connect $net
puts [format "scan_clk to the fab test mux: %.0f um, %d buffers" $length $steps]
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement

# Puts a delay buffer in front of a pin, beside its instance.
proc delay_pin { pin name } {
  global dbu
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set net [$pin getNet]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] \
    -load_pins [list [sta_pin $pin]] \
    -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name
}

# TAP BALANCE
# The lanes' registers sit the lane's own insertion delay (written with its
# views) past the lane pins. At each tap, delay buffers go in front of the
# local root until the top's registers below the tap are on average as late
# as the lanes'. A tap whose registers come later is left as it is, because a
# delay on a lane gate would move that lane away from the others.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set file [open $::env(BUILD_DIR)/bsm_lane/bsm_lane_clock_slow.txt]
set lane_insertion [string trim [read $file]]
close $file
set balance_added 0
foreach tap $taps {
  set name [lindex $tap 0]
  if { ![dict exists $local_roots $name] } {
    continue
  }
  set local_root [[dict get $local_roots $name] getName]
  set local_input [[sta::sta_to_db_inst [get_cells $local_root]] findITerm A]
  set registers [registers_below [dict get $local_roots $name]]
  for {set added 0} {$added < 12} {incr added} {
    set lanes [expr {[mean_clock_at_pins [get_pins u_lane*/clk]] + $lane_insertion}]
    set top [mean_clock_at_pins $registers]
    puts [format "tap %s: lane registers %.1f ps, top registers %.1f ps (%d)" $name $lanes $top [llength $registers]]
    if { $top > $lanes - 8.0 } {
      break
    }
    # About 16 ps a delay buffer, so several go in before the next look.
    set count [expr {max(1, int(($lanes - $top) / 16.0))}]
    for {set delay 0} {$delay < $count} {incr delay} {
      delay_pin $local_input clock_delay_$name
      incr balance_added
    }
    estimate_parasitics -placement
  }
}
puts "tap balance: $balance_added delay buffers"

# Where the top's registers come later than the lanes' on average, every
# lane gate gets the same delay, which keeps the lanes matched.
set registers {}
foreach name [dict keys $local_roots] {
  lappend registers {*}[registers_below [dict get $local_roots $name]]
}
set lanes [expr {[mean_clock_at_pins [get_pins u_lane*/clk]] + $lane_insertion}]
set top [mean_clock_at_pins $registers]
set count [expr {int(($top - $lanes) / 16.0)}]
for {set engine 0} {$engine < 8} {incr engine} {
  for {set delay 0} {$delay < $count} {incr delay} {
    delay_pin [[lindex $gates $engine] findITerm CLK] clock_delay_lane$engine
  }
}
puts [format "lane gates: lane registers %.1f ps, top registers %.1f ps, %d delay buffers each" $lanes $top [expr {max(0, $count)}]]
estimate_parasitics -placement

# SRAM CLOCK DRIVERS
# Each SRAM gets a driver of its own beside its clock pin, on its nearest
# tap's local root, and delay in front of the driver brings a bank's clock to
# 50 ps before the mean register arrival and the tag and context SRAMs' to
# the mean, because their address paths are critical. The early SRAM clock gives the bank
# read's 218 ps of clock to output a head start and the write data hold.
set sram_offset 50.0
set target [mean_clock_arrival core_clk]
foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set nearest ""
  foreach tap $taps {
    lassign $tap name net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if { [dict exists $local_roots $name] && ($nearest == "" || $distance < $best) } {
      set nearest $name
      set best $distance
    }
  }
  set name [string map {/ _ \\ {}} [$sram getName]]
  set driver [clock_buffer clock_sram_$name [dict get $local_roots $nearest] [expr {$x - 3.0}] $y BUFx12f_ASAP7_75t_L]
  $clock_pin connect $driver
}
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  set name [string map {/ _ \\ {}} [$sram getName]]
  set driver_input [[$block findInst clock_sram_$name] findITerm A]
  set offset [expr {[string match *bank* [$sram getName]] ? $sram_offset : 0.0}]
  for {set added 0} {$added < 12} {incr added} {
    set arrival [mean_clock_at_pins [list [sta_pin $clock_pin]]]
    if { $arrival > $target - $offset - 10.0 } {
      break
    }
    set count [expr {max(1, int(($target - $offset - $arrival) / 16.0))}]
    for {set delay 0} {$delay < $count} {incr delay} {
      delay_pin $driver_input clock_delay_sram_$name
    }
    estimate_parasitics -placement
  }
  puts [format "%s clock at %.1f ps, registers at %.1f ps, %d delay buffers" [$sram getName] $arrival $target $added]
}
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean register arrival once the tree is built, so
# the constraints are read again on the propagated clocks.
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
puts [format "cfg registers %.1f ps, core registers %.1f ps" [mean_clock_arrival cfg_clk] [mean_clock_arrival core_clk]]
write_db $build/4_1_tree.odb
puts [report_clock_segments $lane_insertion]
set_case_analysis 0 [get_ports $test_pins]
report_clock_skew -setup
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
