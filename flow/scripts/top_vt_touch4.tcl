source [file dirname [info script]]/common.tcl

# THRESHOLD VOLTAGE TOUCH-UP AFTER THE FOURTH ROUND
# A stage after the fourth ECO round (top_eco4.tcl) that changes no wire: a
# cell of one threshold voltage has the same outline and pins as its twins,
# so swapping it needs no placement or routing, only a new GDS. Sign-off's
# slack, electrical, clocks, ir and crossings groups on the fourth round's
# database (build/signoff/top_eco4_quick, runs/top_rtl25_eco4.rst) passed
# setup (+1.0 ps), hold (+1.9 ps), slew, capacitance and IR, and missed only
# core_clk port-register skew at SS: queue 3's 108 entry registers up to
# 47.8 ps after the mean (limit 44.4 ps; TT and FF passed). Their clock gates
# hang on clkbuf_leaf_4_net601, fed by delaybuf_20_core_clk, both LVT and
# both serving queue 3 alone since the round took delaybuf_21 out.
#
# CLOCK SWAPS: those two buffers take the fastest threshold voltage, one at a
# time. After each, every path under setup_floor ps at SS has its LVT data
# cells swapped to the fastest threshold voltage (clock cells and delay cells
# stay as they are), in rounds. A clock swap after which the worst setup is
# under the lesser of setup_floor ps and the worst before it is undone with
# its data swaps. Three sessions, as in the ECO rounds: ECO_STEP=extract
# writes the routed database's SPEF, ECO_STEP=measure makes and lists the
# swaps at SS, and the last session makes them at FF, where a data cell is
# kept only if hold through it stays at or above hold_floor ps (or no worse
# where it was under that), and writes the database.
read_db $build/5_7_eco.odb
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
  write_spef $build/5_7_eco.spef
  exit
}

if { [llength $corners] != 1 } {
  error "top_vt_touch4.tcl loads one corner a session, not $corners"
}
read_spef $build/5_7_eco.spef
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

# The mean clock arrival of the core_clk registers, lanes and SRAMs left out,
# as sign-off counts it, and queue 3's entry registers against it.
proc clock_mean { } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / max(1, $count)}]
}

proc queue3_offsets { } {
  set mean [clock_mean]
  set low 1e6
  set high -1e6
  foreach cell [get_cells -quiet {u_queue3/g_entry*word_q*}] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  return [format "queue 3's entry registers %.1f to %.1f ps after the mean (%.1f ps)" $low $high $mean]
}

# The data cells, the registers' own included, on the paths under the margin
# at SS, from their startpoints on, that are not of the fastest threshold
# voltage; clock cells and delay cells left out (the third round's
# vt_swap_candidates, top_eco3.tcl).
proc data_swap_candidates { margin } {
  set fastest [lindex $::vt_tags end]
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set start [get_full_name [get_property $path startpoint]]
    set started 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      if { !$started } {
        if { $pin_name ne $start } {
          continue
        }
        set started 1
      }
      if { [llength [get_ports -quiet $pin_name]] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if { [dict exists $found $name] } {
        continue
      }
      if { ![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> base flavour] } {
        continue
      }
      if { $flavour eq $fastest || [regexp {^HB} $base] || [regexp {^hold} $name] } {
        continue
      }
      dict set found $name [list $cell ${base}_ASAP7_75t_$fastest]
    }
  }
  # The clocks at a pin are read only once every path is expanded: reading
  # them brings the timer's clock arrivals up to date, after which the paths
  # found before can no longer be expanded (a segmentation fault in
  # PathExpanded::expand).
  set data {}
  dict for {name entry} $found {
    lassign $entry cell master
    set clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if { [llength [get_property $output clocks]] } {
        set clock 1
      }
    }
    if { !$clock } {
      dict set data $name $master
    }
  }
  return $data
}

set setup_floor 2.0
set hold_floor 2.0
set data_rounds 4
set clock_swaps {delaybuf_20_core_clk BUFx16f_ASAP7_75t_SL clkbuf_leaf_4_net601 BUFx12f_ASAP7_75t_SL}

if { $::env(ECO_STEP) eq "measure" } {
  if { $corner ne "slow" } {
    error "the measure step runs at the slow corner"
  }
  puts [format "touch: routed database at SS, worst setup %.2f ps, worst hold %.2f ps, %s" [worst_slack max] \
    [worst_slack min] [queue3_offsets]]
  set swaps {}
  dict for {name master} $clock_swaps {
    set cell [cell_by_name $name]
    set before_cell [get_lib_cells -of_objects $cell]
    set before [worst_slack max]
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    set data {}
    for {set round 1} {$round <= $data_rounds && [worst_slack max] < $setup_floor} {incr round} {
      set found [data_swap_candidates $setup_floor]
      if { [dict size $found] == 0 } {
        break
      }
      dict for {data_name data_master} $found {
        set data_cell [cell_by_name $data_name]
        dict set data $data_name [list [get_lib_cells -of_objects $data_cell] $data_master]
        replace_cell $data_cell [lindex [get_lib_cells */$data_master] 0]
      }
    }
    set after [worst_slack max]
    if { $after < min($before, $setup_floor) } {
      replace_cell $cell $before_cell
      dict for {data_name entry} $data {
        replace_cell [cell_by_name $data_name] [lindex $entry 0]
      }
      puts [format "touch: %s kept, worst setup %.2f ps would be %.2f ps after %d data swaps" $name $before \
        $after [dict size $data]]
      continue
    }
    dict set swaps $name $master
    dict for {data_name entry} $data {
      dict set swaps $data_name [lindex $entry 1]
    }
    puts [format "touch: %s to %s with %d data swaps, worst setup %.2f to %.2f ps, %s" $name $master \
      [dict size $data] $before $after [queue3_offsets]]
  }
  puts [format "touch: worst setup %.2f ps, worst hold %.2f ps at SS" [worst_slack max] [worst_slack min]]
  set file [open $build/5_8_vt.swaps.txt w]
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
puts [format "touch: routed database at FF, worst hold %.2f ps, %s" [worst_slack min] [queue3_offsets]]
set file [open $build/5_8_vt.swaps.txt]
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
puts [format "touch: %d cells swapped, %d kept for hold, worst hold at FF %.2f ps, %s" $kept $refused \
  [worst_slack min] [queue3_offsets]]
write_db $build/5_8_vt.odb
