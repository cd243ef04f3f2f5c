source [file dirname [info script]]/common.tcl

# THRESHOLD VOLTAGE TOUCH-UP
# A stage after the third ECO round (top_eco3.tcl) that changes no wire: a
# cell of one threshold voltage has the same outline and pins as its twins,
# so swapping it needs no placement or routing, only a new GDS. It reads the
# routed database's own parasitics, so its slacks are those of the wires that
# it keeps. After the third round, the latest core_clk port register was the
# core reset synchronizer, 99.3 ps after the mean at SS at sign-off, behind
# clock_split_18, an LVT BUFx6f that the third round had fed from the net
# ahead of its leaf buffer over a long new wire (runs/top_rtl25_eco3.rst).
# That buffer takes the fastest threshold voltage here, which moved the
# synchronizer's clock 11.7 ps earlier at SS and the worst FF hold elsewhere
# from -7.96 to -8.05 ps. The data cells on the paths under 5 ps of setup were
# tried too and left the worst setup at -3.38 ps, so they are not swapped. Three
# sessions, as in the ECO rounds: ECO_STEP=extract writes the routed
# database's SPEF, ECO_STEP=measure makes and lists the swaps at SS, and the
# last session makes them at FF and writes the database. A listed data cell
# would be kept only where hold through it stays at or above hold_floor ps (or
# no worse where it was under that); the clock buffer is kept, since both
# synchronizer registers hang on it.
read_db $build/5_5_eco.odb
set block [ord::get_db_block]

# NET NAMES
# As in the ECO rounds: a net named like an instance makes the SPEF reader take
# the net's nodes for the instance's pins.
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename "[$net getName]_net"
  }
}

if { $::env(ECO_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_5_eco.spef
  exit
}

if { [llength $corners] != 1 } {
  error "top_vt_touch.tcl loads one corner a session, not $corners"
}
read_spef $build/5_5_eco.spef
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)

proc worst_slack { delay } {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $delay] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc worst_through { delay pins } {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $delay -through $pins] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc cell_by_name { name } {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if { $cell eq "" } {
    set cell [get_cells -quiet $name]
  }
  if { [llength $cell] != 1 } {
    error "cell $name matches [llength $cell] cells"
  }
  return $cell
}

set hold_floor 2.0

# RESET SYNC CLOCK
# The split buffer in front of the core reset synchronizer takes the fastest
# threshold voltage; both synchronizer registers hang on it, so the paths
# between them keep their skew.
set clock_swaps {clock_split_18_30778 BUFx6f_ASAP7_75t_SL}

if { $::env(ECO_STEP) eq "measure" } {
  if { $corner ne "slow" } {
    error "the measure step runs at the slow corner"
  }
  puts [format "touch: routed database at SS, worst setup %.2f ps, worst hold %.2f ps" [worst_slack max] [worst_slack min]]
  set swaps {}
  dict for {name master} $clock_swaps {
    replace_cell [cell_by_name $name] [lindex [get_lib_cells */$master] 0]
    dict set swaps $name $master
  }
  set reset_pin [get_pins {u_clocking/u_core_rst_sync/rst_n_out$_DFF_PN0_/CLK}]
  puts [format "touch: reset synchronizer clock at SS %.1f ps" [get_property $reset_pin arrival_max_rise]]
  puts [format "touch: worst setup %.2f ps" [worst_slack max]]
  set file [open $build/5_6_vt.swaps.txt w]
  dict for {name master} $swaps {
    puts $file [list $name $master]
  }
  close $file
  puts "touch: [dict size $swaps] swaps listed"
  exit
}

if { $corner ne "fast" } {
  error "the edit step runs at the fast corner"
}
puts [format "touch: routed database at FF, worst hold %.2f ps" [worst_slack min]]
set file [open $build/5_6_vt.swaps.txt]
set lines [split [read $file] "\n"]
close $file
set kept 0
set refused 0
foreach line $lines {
  if { $line eq "" } {
    continue
  }
  lassign $line name master
  set cell [cell_by_name $name]
  set before_cell [get_lib_cells -of_objects $cell]
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  set before [worst_through min $pins]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  set after [worst_through min $pins]
  if { [dict exists $clock_swaps $name] || $after >= min($before, $hold_floor) } {
    incr kept
  } else {
    replace_cell $cell $before_cell
    incr refused
    puts [format "touch: %s kept at %s, hold through it %.2f ps would be %.2f ps" $name [get_name $before_cell] \
      $before $after]
  }
}
puts [format "touch: %d cells swapped, %d kept for hold, worst hold at FF %.2f ps" $kept $refused [worst_slack min]]
write_db $build/5_6_vt.odb
