# A reading session, not a flow stage: the fourth round's clock edits
# (clock_eco4.tcl) judged at global route. It loads the final database of the
# round before, routes it globally, estimates every net's parasitics from the
# global route, reports the core_clk port registers against the mean of all
# core_clk registers and the clock arrivals on the edited branches, makes the
# edits, routes the changed nets globally and reports again. Both reports use
# the same estimate, so their differences are what it can tell; its figures
# are not sign-off's (its mean read 635 ps at SS, sign-off's parasitics in
# the flow's session 583 ps). One corner a session:
#   LEVEL=bsm_top CORNERS=slow MODE_SDC=constraints/bsm_top.func_hi.sdc \
#   SDC_FILE=constraints/bsm_top.flow.sdc BUILD_DIR=build/flow FLOW_HOME=... \
#   SYNC_TAP=delaybuf_38_core_clk openroad -exit flow/scripts/clock_eco4_whatif.tcl
source [file dirname [info script]]/common.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename "[$net getName]_net"
  }
}
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)

# Core_clk registers that face a port, as in top_eco3.tcl.
proc port_register_clock_pins { clock_name } {
  set clocked {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      dict set clocked [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  set pins {}
  foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set facing {}
  foreach pin $pins {
    if { [llength [get_ports -quiet [get_full_name $pin]]] } { continue }
    set name [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $clocked $name] } { dict set facing $name [dict get $clocked $name] }
  }
  return $facing
}

proc report_state { tag } {
  set sum 0.0; set n 0
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } { continue }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]; incr n
  }
  set mean [expr {$sum/$n}]
  puts [format "WHATIF %s mean %.1f" $tag $mean]
  set facing [port_register_clock_pins core_clk]
  set groups {}
  dict for {name pin} $facing {
    set d [expr {[get_property $pin arrival_max_rise] - $mean}]
    regsub {\.word_q.*} $name {} g
    regsub {\[\d+\]\$.*} $g {} g
    if {![dict exists $groups $g]} { dict set groups $g [list $d $d] } else { lassign [dict get $groups $g] a b; dict set groups $g [list [expr {min($a,$d)}] [expr {max($b,$d)}]] }
  }
  set over 0; set worst 0
  dict for {name pin} $facing { set d [expr {abs([get_property $pin arrival_max_rise] - $mean)}]; if {$d > 44.4} {incr over}; set worst [expr {max($worst,$d)}] }
  puts [format "WHATIF %s port regs %d worst %.1f over %d" $tag [dict size $facing] $worst $over]
  dict for {g v} $groups { lassign $v a b; if {max(abs($a),abs($b)) > 30} { puts [format "WHATIF %s group %-45s %6.1f .. %6.1f" $tag $g $a $b] } }
  set p [find_timing_paths -path_delay max -group_path_count 1 ]; puts [format "WHATIF %s wns setup %.2f" $tag [get_property [lindex $p 0] slack]]
  set p [find_timing_paths -path_delay min -group_path_count 1 ]; puts [format "WHATIF %s wns hold %.2f" $tag [get_property [lindex $p 0] slack]]
  set cnt 0
  foreach p [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] { incr cnt; if {$cnt <= 12} { puts [format "WHATIF %s setupfail %.2f %s <- %s" $tag [get_property $p slack] [get_full_name [get_property $p endpoint]] [get_full_name [get_property $p startpoint]]] } }
  puts "WHATIF $tag setup failing endpoints $cnt"
  set cnt 0
  foreach p [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] { incr cnt; if {$cnt <= 12} { puts [format "WHATIF %s holdfail %.2f %s <- %s" $tag [get_property $p slack] [get_full_name [get_property $p endpoint]] [get_full_name [get_property $p startpoint]]] } }
  puts "WHATIF $tag hold failing endpoints $cnt"
  foreach drv {clkbuf_leaf_20_net601_regs clkbuf_leaf_21_net601_regs clkbuf_leaf_22_net601_regs clkbuf_leaf_23_net601_regs clkbuf_leaf_24_net601_regs clkbuf_leaf_25_net601_regs} {
    set a [get_property [get_pins $drv/A] arrival_max_rise]; set s [get_property [get_pins $drv/A] slew_max]
    puts [format "WHATIF %s %s in %.1f slew %.1f" $tag $drv $a $s]
  }
  foreach name {u_clocking/u_core_rst_sync/rst_n_out$_DFF_PN0_/CLK clone_1_u_queue0/g_entry[0].u_gate/u_icg/CLK clone_1_u_queue2/g_entry[1].u_gate/u_icg/CLK} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    puts [format "WHATIF %s sync %.1f (%.1f after mean) slew %.1f" $tag [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise]-$mean}] [get_property $pin slew_max]]
  }
  foreach c [list {u_tag_pipeline/compare_channel[0]$_DFF_P_} {u_queue1/read_pointer[2]$_SDFFE_PN0P_} {u_tag_pipeline/staged_tile_y[1][5]$_DFF_P_}] {
    set pin [get_pins [string map {[ \\[ ] \\]} $c/CLK]]
    puts [format "WHATIF %s clk %s %.1f" $tag $c [get_property $pin arrival_max_rise]]
  }
}
proc report_chain { tag } {
  foreach p {wire22769/A delaybuf_35_core_clk/Y delaybuf_36_core_clk/Y delaybuf_37_core_clk/Y sync_feed4_0/A sync_feed4_0/Y sync_feed4_1/A sync_feed4_1/Y} {
    set pin [get_pins -quiet $p]
    if {[llength $pin]} { puts [format "WHATIF %s chain %s arr %.1f slew %.1f" $tag $p [get_property $pin arrival_max_rise] [get_property $pin slew_max]] }
  }
  foreach n {sync_feed4_net_0} { catch { report_net -digits 2 $n } }
  catch { report_net -digits 2 [get_nets -of_objects [get_pins sync_feed4_1/Y]] }
}

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
report_state before
report_chain before
set sync_tap $::env(SYNC_TAP)
set sync_first BUFx12f_ASAP7_75t_SL
set sync_second BUFx12f_ASAP7_75t_SL
source [file dirname [info script]]/clock_eco4.tcl
lassign [eco4_clock_edits] nets insts vacated
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && $inst ni $insts } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $insts {
  set b [$inst getBBox]
  puts [format "WHATIF placed %s at (%.1f, %.1f)" [$inst getName] [expr {[$b xMin] / 1000.0}] [expr {[$b yMin] / 1000.0}]]
}
foreach net $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_chain after
report_state after
