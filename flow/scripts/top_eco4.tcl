source [file dirname [info script]]/common.tcl

# FOURTH ROUND
# The third round's stage (top_eco3.tcl) again, in the same three sessions,
# on the database that it and the threshold voltage touch-up made, with these
# changes, each from a reading of that database (runs/top_rtl25_eco4.rst):
# - CLOCK EDITS (clock_eco4.tcl) for the core_clk port registers furthest
#   from the mean, in place of the third round's RESET SYNC CLOCK: the reset
#   synchronizer gets a feed of its own from the queues' clock tree, which
#   takes its branch off net22752; queue 3 and queue 4 lose a tree delay
#   buffer each, and queue 0's and queue 1's early gates move after
#   delaybuf_42;
# - hold cells on paths that then miss setup become plain buffers one at a
#   time, the slowest first, until the path has relocate_aim ps;
# - data slew is selected from 270 ps (300 before), since the three pins over
#   sign-off's 320 ps after the third round were under 300 ps in its
#   measuring session;
# - REPEATERS, LATE PORT BRANCHES, useful skew, sizing, threshold voltage
#   swaps and the hold step as in the third round.
read_db $build/5_6_vt.odb
set block [ord::get_db_block]

# NET NAMES
# A net named like an instance (the trunk buffers drive nets of their own
# names) makes the SPEF reader take the net's nodes for the instance's pins,
# which read the lanes' clock pins 148 ps early at FF. Every session renames
# them as the final stage does.
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename "[$net getName]_net"
  }
}

# PARASITICS
# Extraction rewrites the routed wires of every net, and a detailed route in
# the same session then stops on untouched nets (DRT-0206). The stage
# therefore runs in three sessions: ECO_STEP=extract writes the routed
# database's SPEF, ECO_STEP=measure reads it at SS, and ECO_STEP=edit makes
# the changes at FF.
if { $::env(ECO_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_6_vt.spef
  exit
}

# The SPEF is read ahead of the constraints, as at sign-off, because the port
# delays count from the register nearest the mean clock arrival, picked when
# the constraints are read.
if { [llength $corners] != 1 } {
  error "top_eco4.tcl loads one corner a session, not $corners"
}
read_spef $build/5_6_vt.spef
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)

# find_timing_paths gives one path a group, and the groups come in no order
# of slack.
proc worst_slack { delay {pin ""} } {
  if { $pin eq "" } {
    set paths [find_timing_paths -path_delay $delay]
  } else {
    set paths [find_timing_paths -path_delay $delay -to $pin]
  }
  set worst 1e6
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc worst_slack_to { delay pins } {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $delay -to $pins] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc write_slacks { file_name slacks } {
  set file [open $file_name w]
  dict for {pin_name slack} $slacks {
    puts $file [list $pin_name $slack]
  }
  close $file
}

proc read_slacks { file_name } {
  set slacks {}
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if { $line ne "" } {
      dict set slacks {*}$line
    }
  }
  close $file
  return $slacks
}

# Cells by the name that the timer prints: a register's name with brackets
# matches only with them escaped.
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

# THRESHOLD VOLTAGE SWAPS
# A cell of one threshold voltage has the same outline and pins as its twins
# of the others, so a swap needs no placement or routing. On every path with
# less than vt_margin ps of setup slack at SS, each data cell from the
# startpoint to the endpoint, registers included, takes the fastest flavour,
# in rounds, since a swap frees other paths. Clock cells, whose outputs carry
# a clock, and delay cells stay as they are. The FF hold that the swaps cost
# is repaired by the hold step below, which reads the timing after them.
# The measure step swaps before it makes the hold cells on failing paths
# plain buffers, and hold cells are not swapped, so the two sets do not meet.
set vt_margin 5.0
set vt_rounds 4
proc vt_swap_candidates { margin } {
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

# SIZING
# A cell that drives a pin over slew_select ps of slew at SS, or that spends
# more than size_delay ps of a failing setup path, takes a larger drive of its
# own function and threshold voltage, where the timer reads it better: for
# setup, where the worst path through it gets no worse and the failing
# endpoints through it gain in total. Larger
# drives are wider, so the edit step lets these cells move in legalization and
# routes their nets again.
set slew_select 270.0
set slew_aim 250.0
set size_delay 20.0

proc drive_strength { drive } {
  set number [string map {x "" f "" p .} $drive]
  if { [string index $number 0] eq "." } {
    set number 0$number
  }
  return $number
}

proc larger_drives { cell } {
  if { ![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> family drive flavour] } {
    return {}
  }
  set own [drive_strength $drive]
  set larger {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    if { [regexp "^${family}(x\[0-9p\]+f?)_ASAP7_75t_${flavour}\$" [get_name $lib_cell] -> other] \
           && [drive_strength $other] > $own } {
      lappend larger [list [drive_strength $other] $lib_cell]
    }
  }
  return [lmap entry [lsort -real -index 0 $larger] { lindex $entry 1 }]
}

# The worst slack and the total negative slack of the failing endpoints whose
# paths pass the pins. A larger drive can speed one edge and slow the other,
# so a sizing that only mends the worst path can cost other endpoints more.
proc through_slacks { pins } {
  set worst 1e6
  set total 0.0
  foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  return [list $worst $total]
}

proc net_slew { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" } {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# The slack through the cell's output and through the drivers of its inputs,
# whose loads grow with a larger drive.
proc sizing_pins { cell } {
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if { $net ne "" } {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend pins $driver
      }
    }
  }
  return $pins
}

proc size_for_setup { cell } {
  set pins [sizing_pins $cell]
  set best [get_lib_cells -of_objects $cell]
  lassign [through_slacks $pins] start start_total
  set best_total $start_total
  set best_slack $start
  foreach lib_cell [lrange [larger_drives $cell] 0 2] {
    if { [catch { replace_cell $cell $lib_cell }] } {
      continue
    }
    lassign [through_slacks $pins] slack total
    if { $slack >= $start - 0.1 && $total > $best_total + 0.5 } {
      set best $lib_cell
      set best_total $total
      set best_slack $slack
    }
  }
  replace_cell $cell $best
  return [list [get_name $best] $start $best_slack $start_total $best_total]
}

# USEFUL SKEW
# A register whose data misses setup while the paths that it launches have
# room gets its clock later by a chain of buffers beside it, between its
# clock pin and its leaf: the context SRAM's read data into the queues' read
# pointers and the grant missed by up to 101 ps, with up to 360 ps of room
# after them (runs/top_eco_round2.rst). The registers of one leaf net share a
# chain, whose delay stays skew_margin ps inside the least room of them. Port
# registers and clock gates keep their clocks.
set skew_margin 10.0
set skew_least 15.0
set skew_stage_limit 8
set skew_cell_name BUFx2_ASAP7_75t_[lindex $vt_tags 0]
set skew_driver_name BUFx4f_ASAP7_75t_[lindex $vt_tags 0]
set skew_hold_floor 3.0
set skew_hold_step 8.0
set skew_setup_step 20.0

# The registers that a clock pin's buffers and inverters lead to.
proc clock_sinks { driver } {
  set sinks {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set ref [get_property $cell ref_name]
    if { [regexp {^(BUF|INV)} $ref] } {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend sinks {*}[clock_sinks $output]
      }
    } elseif { [regexp {^(SDF|DFF)} $ref] } {
      lappend sinks $cell
    }
  }
  return $sinks
}

# The cells whose timing a later clock at a clock pin moves: a register, or a
# clock gate with the registers that it gates.
proc clocked_cells { clock_pin } {
  set cell [get_cells -of_objects $clock_pin]
  if { [regexp {^ICG} [get_property $cell ref_name]] } {
    return [concat [list $cell] [clock_sinks [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]]
  }
  return [list $cell]
}

# The data pins whose hold a later clock at the clock pins costs.
proc watched_pins { clock_pins } {
  set pins {}
  foreach clock_pin $clock_pins {
    foreach cell [clocked_cells $clock_pin] {
      foreach name {D ENA} {
        foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"] {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# A clock gate whose enable comes from a search port, as in queue 0's
# cloned gate (srch0_req_valid, -34.2 ps after the second round), takes a
# chain too, as long as the port registers that it gates stay within
# late_keep ps after the mean (port_facing and port_mean, set by the measure
# step before the groups are read); a register fed from a port keeps its
# clock.
proc useful_skew_groups { } {
  global skew_margin skew_least port_facing port_mean late_keep
  set wanted {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -of_objects $endpoint]
    set from_port [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]
    if { $from_port && ![regexp {^ICG} [get_property $cell ref_name]] } {
      continue
    }
    if { ![regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]] } {
      continue
    }
    set name [get_full_name $cell]
    set want [expr {$skew_margin - [get_property $path slack]}]
    if { ![dict exists $wanted $name] || [dict get $wanted $name] < $want } {
      dict set wanted $name $want
    }
  }
  set groups {}
  dict for {name want} $wanted {
    set cell [cell_by_name $name]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if { [llength $clock_pin] != 1 } {
      continue
    }
    set cells [clocked_cells $clock_pin]
    if { [llength [find_timing_paths -path_delay max -from $cells -to [all_outputs]]] } {
      continue
    }
    set room 1e6
    foreach path [find_timing_paths -path_delay max -from $cells] {
      set room [expr {min($room, [get_property $path slack] - $skew_margin)}]
    }
    foreach other $cells {
      set other_name [get_full_name $other]
      if { [dict exists $port_facing $other_name] } {
        set late [expr {[get_property [dict get $port_facing $other_name] arrival_max_rise] - $port_mean}]
        set room [expr {min($room, $late_keep - $late)}]
      }
    }
    set delay [expr {min($want, $room)}]
    if { $delay < $skew_least } {
      continue
    }
    # A clock gate has a chain of its own.
    if { [llength $cells] > 1 } {
      set key $name
    } else {
      set key [get_full_name [get_nets -of_objects $clock_pin]]
    }
    if { [dict exists $groups $key] } {
      lassign [dict get $groups $key] pins group_want group_room
      dict set groups $key [list [concat $pins [get_full_name $clock_pin]] \
        [expr {max($group_want, $want)}] [expr {min($group_room, $room)}]]
    } else {
      dict set groups $key [list [get_full_name $clock_pin] $want $room]
    }
  }
  return $groups
}

# A list of names with brackets reaches get_pins braced, and matches nothing,
# so the pins are found one by one.
proc pins_by_name { names } {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin eq "" } {
      set pin [get_pins -quiet $name]
    }
    if { [llength $pin] != 1 } {
      error "pin $name matches [llength $pin] pins"
    }
    lappend pins $pin
  }
  return $pins
}

# One buffer of a chain in front of the clock pins, built outwards from them:
# stage 0 drives the registers, each later stage the one before.
proc insert_skew_buffer { index stage loads } {
  global skew_cell_name skew_driver_name
  set cell_name [expr {$stage == 0 ? $skew_driver_name : $skew_cell_name}]
  return [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell_name] 0] -load_pins $loads \
            -buffer_name useful_skew4_${index}_${stage}_ -net_name useful_skew4_net_${index}_${stage}_]
}


# REPEATERS
# After the second round, 14 pins were over sign-off's slew limit of 320 ps
# at SS: the banks' registers at the end of wires 190 um or more from a
# BUFx24, the largest drive (u_bank6/bus_data[37]/D at 506 ps, from
# place18085), where the wire's resistance sets the slew; and hold24045, an
# HB4xp67, the largest delay cell, drove 25.2 fF (limit 23.04 fF) over about
# 77 um to u_bank3's SRAM data input wd_in[10] (build/signoff/bsm_top at
# commit e5a949a). The measure step lists each data net that the sizing leaves
# with a pin over slew_select ps or a driver over its capacitance limit, with
# the loads over slew_select ps, or all of its loads where only the driver is
# over. Each listed net gets a buffer halfway from its driver to the centre of
# those loads, moved along that line off the lanes and SRAMs.
set repeater_cell_name BUFx6f_ASAP7_75t_[lindex $vt_tags 0]
set repeater_halo [$block micronsToDbu 2.0]

proc inst_box_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc macro_boxes { } {
  global block repeater_halo
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $repeater_halo}] [expr {[$box yMin] - $repeater_halo}] \
                       [expr {[$box xMax] + $repeater_halo}] [expr {[$box yMax] + $repeater_halo}]]
    }
  }
  return $boxes
}

# The point halfway from the driver to the loads' centre, or the nearest
# point between 30% and 70% of the way that no macro covers: on the straight
# line first, then on either of the two right-angled ways, as a router
# would go round a macro.
proc free_point { x y boxes } {
  global block
  set core [$block getCoreArea]
  if { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } {
    return 0
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  return 1
}

proc repeater_location { driver_inst loads } {
  lassign [inst_box_centre $driver_inst] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $loads {
    lassign [inst_box_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]
  set boxes [macro_boxes]
  set shares {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7}
  foreach share $shares {
    set x [expr {round($driver_x + $share * ($load_x - $driver_x))}]
    set y [expr {round($driver_y + $share * ($load_y - $driver_y))}]
    if { [free_point $x $y $boxes] } {
      return [list $x $y]
    }
  }
  set dx [expr {$load_x - $driver_x}]
  set dy [expr {$load_y - $driver_y}]
  set length [expr {abs($dx) + abs($dy)}]
  foreach first {x y} {
    foreach share $shares {
      set along [expr {$share * $length}]
      set leg [expr {$first eq "x" ? abs($dx) : abs($dy)}]
      if { $first eq "x" } {
        set x [expr {$driver_x + ($along <= $leg ? $along : $leg) * ($dx < 0 ? -1 : 1)}]
        set y [expr {$driver_y + ($along <= $leg ? 0 : $along - $leg) * ($dy < 0 ? -1 : 1)}]
      } else {
        set y [expr {$driver_y + ($along <= $leg ? $along : $leg) * ($dy < 0 ? -1 : 1)}]
        set x [expr {$driver_x + ($along <= $leg ? 0 : $along - $leg) * ($dx < 0 ? -1 : 1)}]
      }
      set x [expr {round($x)}]
      set y [expr {round($y)}]
      if { [free_point $x $y $boxes] } {
        return [list $x $y]
      }
    }
  }
  return {}
}

proc insert_repeater { index load_names } {
  global repeater_cell_name
  set loads [pins_by_name $load_names]
  set net [get_nets -of_objects [lindex $loads 0]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    error "net [get_full_name $net] of repeater $index has [llength $driver] driving pins"
  }
  set location [repeater_location [sta::sta_to_db_inst [get_cells -of_objects $driver]] $loads]
  if { $location eq "" } {
    return ""
  }
  lassign $location x y
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$repeater_cell_name] 0] -load_pins $loads \
                -buffer_name repeater4_${index}_ -net_name repeater4_net_${index}_]
  set db_buffer [sta::sta_to_db_inst $buffer]
  $db_buffer setLocation [expr {$x - [[$db_buffer getMaster] getWidth] / 2}] $y
  $db_buffer setPlacementStatus PLACED
  return $buffer
}

# CLOCK EDITS
# The fourth round's changes to the core_clk tree (clock_eco4.tcl): the
# reset synchronizer's own feed, tapped from sync_tap, two tree delay buffers
# left out ahead of queue 3's and queue 4's clock gates, and queue 0's and
# queue 1's early gates fed after delaybuf_42. The measuring session makes
# them first, so that every reading after them counts them; it times the new
# wires as having none.
set sync_tap delaybuf_38_core_clk
set sync_first BUFx12f_ASAP7_75t_SL
set sync_second BUFx12f_ASAP7_75t_SL
source [file dirname [info script]]/clock_eco4.tcl

# LATE PORT BRANCHES
# After the second round, queue 3's entry registers, which the search inputs
# reach, lay up to 81 ps after the mean at SS and queue 4's up to 72 ps,
# where the limit is 44.4 ps: their clock gates hang at the end of a chain
# of eight of the tree's delay buffers (delaybuf_20 to delaybuf_27), whose
# last stages and the gates' own trees serve one queue each. Their setup from
# the ports had 24 ps and more. On the clock path of each core_clk port
# register more than late_select ps after the mean, each LVT clock cell
# (buffer, inverter or clock gate) takes the fastest threshold voltage, from
# the register upwards, while every port register that it clocks lies more
# than late_keep ps after the mean and setup at the data and enable pins of
# every register and gate that it clocks stays at or above late_setup_floor
# ps, or no worse where it was under that.
set late_select 35.0
set late_keep 20.0
set late_setup_floor 10.0

# Core_clk registers that face a port: the endpoints of paths from the inputs
# and the startpoints of paths to the outputs. The lanes and SRAMs are left
# out, as sign-off leaves them out of the mean.
proc port_register_clock_pins { clock_name } {
  set clocked {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      dict set clocked [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  set pins {}
  foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 \
                  -endpoint_path_count 64 -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set facing {}
  foreach pin $pins {
    if { [llength [get_ports -quiet [get_full_name $pin]]] } {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $clocked $name] } {
      dict set facing $name [dict get $clocked $name]
    }
  }
  return $facing
}

proc clock_mean { clock_name } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / max(1, $count)}]
}

# The clock cells from a register's clock pin up to the first cell that is
# not a buffer, an inverter or a clock gate.
proc clock_path_cells { clock_pin } {
  set cells {}
  set pin $clock_pin
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 || [llength [get_ports -quiet [get_full_name $driver]]] } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if { [regexp {^ICG} $ref] } {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif { [regexp {^(BUF|INV)} $ref] } {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      break
    }
    lappend cells $cell
  }
  return $cells
}

# The registers and clock gates below a clock cell.
proc clocked_below { cell } {
  set below {}
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  while { [llength $outputs] > 0 } {
    set output [lindex $outputs 0]
    set outputs [lrange $outputs 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      set ref [get_property $load_cell ref_name]
      if { [regexp {^ICG} $ref] } {
        lappend below $load_cell
        lappend outputs {*}[get_pins -of_objects $load_cell -filter "direction == output"]
      } elseif { [regexp {^(BUF|INV)} $ref] } {
        lappend outputs {*}[get_pins -of_objects $load_cell -filter "direction == output"]
      } else {
        lappend below $load_cell
      }
    }
  }
  return $below
}

proc late_port_branches { clock_name } {
  global late_select late_keep late_setup_floor vt_tags
  set fastest [lindex $vt_tags end]
  set mean [clock_mean $clock_name]
  set facing [port_register_clock_pins $clock_name]
  set late {}
  dict for {name pin} $facing {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if { $offset > $late_select } {
      lappend late [list $offset $pin]
    }
  }
  puts [format "eco: %d core_clk port registers, mean of the registers %.1f ps, %d more than %.1f ps after it" \
    [dict size $facing] $mean [llength $late] $late_select]
  set swaps {}
  set refused {}
  foreach entry [lsort -real -decreasing -index 0 $late] {
    lassign $entry offset pin
    foreach cell [clock_path_cells $pin] {
      set name [get_full_name $cell]
      if { [dict exists $swaps $name] } {
        continue
      }
      if { [dict exists $refused $name] } {
        break
      }
      if { ![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> base flavour] } {
        break
      }
      set below [clocked_below $cell]
      # A lane or an SRAM below keeps its clock, which the views and the
      # lanes' input hold were balanced to.
      set early ""
      foreach other $below {
        set other_name [get_full_name $other]
        if { [[[sta::sta_to_db_inst $other] getMaster] isBlock] } {
          set early $other_name
          break
        }
        if { [dict exists $facing $other_name] && \
               [get_property [dict get $facing $other_name] arrival_max_rise] - $mean <= $late_keep } {
          set early $other_name
          break
        }
      }
      if { $early ne "" } {
        dict set refused $name 1
        break
      }
      if { $flavour eq $fastest } {
        continue
      }
      set fast_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$fastest] 0]
      if { $fast_cell eq "" } {
        dict set refused $name 1
        break
      }
      set data_pins [concat [get_pins -quiet -of_objects $below -filter "lib_pin_name == D"] \
                       [get_pins -quiet -of_objects $below -filter "lib_pin_name == ENA"]]
      set before [worst_slack_to max $data_pins]
      set lib_cell [get_lib_cells -of_objects $cell]
      replace_cell $cell $fast_cell
      set after [worst_slack_to max $data_pins]
      if { $after < min($before, $late_setup_floor) } {
        replace_cell $cell $lib_cell
        dict set refused $name 1
        puts [format "eco: %s kept, setup below it %.2f ps would be %.2f ps" $name $before $after]
        break
      }
      dict set swaps $name ${base}_ASAP7_75t_$fastest
      puts [format "eco: %s to %s, %d cells below, setup there %.2f to %.2f ps, %s now %.1f ps after the mean" \
        $name ${base}_ASAP7_75t_$fastest [llength $below] $before $after [get_full_name $pin] \
        [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }
  }
  return $swaps
}

set hold_select 4.0
if { [info exists ::env(ECO_HOLD_SELECT)] } {
  set hold_select $::env(ECO_HOLD_SELECT)
}
set setup_horizon 300.0
# Sign-off's clock slew limit is 60 ps; the slew of a long leaf wire is
# nearly the same at every corner.
set clock_slew_select 55.0

# MEASURE
# With both corners loaded, OpenSTA mixes the source latencies of the
# generated clocks (runs/top_clock_tree.rst), while sign-off reads one corner
# a session. The slow session therefore only measures:
# the hold cells on paths that miss setup, and, with those made plain
# buffers, the setup slack of every endpoint within setup_horizon ps and
# hold slack at SS. The edit session at FF works from these figures.
if { $::env(ECO_STEP) eq "measure" } {
  if { $corner ne "slow" } {
    error "the measure step runs at the slow corner"
  }
  puts [format "eco: routed database at SS, worst setup %.2f ps, worst hold %.2f ps" [worst_slack max] [worst_slack min]]
  set sync_pin [lindex [pins_by_name [list {u_clocking/u_core_rst_sync/rst_n_out$_DFF_PN0_/CLK}]] 0]
  set sync_before [get_property $sync_pin arrival_max_rise]
  set mean_before [clock_mean core_clk]
  lassign [eco4_clock_edits] clock_nets clock_insts clock_vacated
  puts [format "eco: clock edits, %d nets to route again, %d new buffers; reset synchronizer %.1f to %.1f ps (no wire on the new nets), mean %.1f to %.1f ps, worst setup %.2f ps, worst hold %.2f ps" \
    [llength $clock_nets] [llength $clock_insts] $sync_before [get_property $sync_pin arrival_max_rise] \
    $mean_before [clock_mean core_clk] [worst_slack max] [worst_slack min]]
  set vt_swaps {}
  for {set round 1} {$round <= $vt_rounds} {incr round} {
    set found [vt_swap_candidates $vt_margin]
    dict for {name master} $found {
      replace_cell [cell_by_name $name] [lindex [get_lib_cells */$master] 0]
      dict set vt_swaps $name $master
    }
    puts [format "eco: threshold voltage round %d, %d cells swapped, worst setup %.2f ps" $round \
      [dict size $found] [worst_slack max]]
    if { [dict size $found] == 0 } {
      break
    }
  }
  set file [open $build/5_7_eco.vt_swaps.txt w]
  dict for {name master} $vt_swaps {
    puts $file [list $name $master]
  }
  close $file

  # Clock nets whose register pins see more slew than clock_slew_select ps,
  # read before any net is added.
  set split_nets {}
  set worst_clock_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      continue
    }
    set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
    if { $slew > $clock_slew_select } {
      dict incr split_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  write_slacks $build/5_7_eco.clock_splits.txt $split_nets
  puts [format "eco: worst register clock slew at SS %.1f ps, %d clock nets with pins over %.1f ps" \
    $worst_clock_slew [dict size $split_nets] $clock_slew_select]

  # Drivers of pins over slew_select ps.
  set_max_transition $slew_select [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators }
  set drivers {}
  set macro_nets 0
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if { $pin eq "" } {
      set pin [get_pins -quiet $pin_name]
    }
    if { [llength $pin] != 1 } {
      error "slew report names $pin_name, which matches [llength $pin] pins"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if { [llength [larger_drives $cell]] == 0 } {
      incr macro_nets
      continue
    }
    dict set drivers [get_full_name $cell] [get_full_name $net]
  }
  set sizes {}
  dict for {name net_name} $drivers {
    set cell [cell_by_name $name]
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
    if { $net eq "" } {
      set net [get_nets $net_name]
    }
    set before [net_slew $net]
    foreach lib_cell [larger_drives $cell] {
      replace_cell $cell $lib_cell
      if { [net_slew $net] < $slew_aim } {
        break
      }
    }
    dict set sizes $name [get_property $cell ref_name]
    puts [format "eco: %s sized to %s for slew, %.1f to %.1f ps" $name [get_property $cell ref_name] $before [net_slew $net]]
  }
  puts "eco: [dict size $drivers] drivers sized for slew, $macro_nets pins left on nets without a larger driver"

  # Cells that spend more than size_delay ps of a failing setup path.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set points [get_property $path points]
    for {set i 1} {$i < [llength $points] - 1} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      if { [get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]] } {
        continue
      }
      set stage [expr {[get_property [lindex $points [expr {$i + 1}]] arrival] \
                       - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
      if { $stage > $size_delay } {
        dict set candidates [get_full_name [get_cells -of_objects $pin]] $stage
      }
    }
  }
  set data {}
  dict for {name stage} $candidates {
    set cell [cell_by_name $name]
    if { [regexp {^HB} [get_property $cell ref_name]] || [regexp {^hold} $name] } {
      continue
    }
    set clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if { [llength [get_property $output clocks]] } {
        set clock 1
      }
    }
    if { !$clock && [llength [larger_drives $cell]] } {
      lappend data $name
    }
  }
  set sized 0
  foreach name $data {
    set cell [cell_by_name $name]
    set before [get_property $cell ref_name]
    lassign [size_for_setup $cell] after start slack start_total total
    if { $after ne $before } {
      dict set sizes $name $after
      incr sized
      puts [format "eco: %s sized from %s to %s for setup, %.2f to %.2f ps, TNS through it %.1f to %.1f ps" \
        $name $before $after $start $slack $start_total $total]
    }
  }
  puts [format "eco: %d of %d cells over %.1f ps of a failing path sized up, worst setup %.2f ps" $sized \
    [llength $data] $size_delay [worst_slack max]]
  write_slacks $build/5_7_eco.sizes.txt $sizes

  # Repeaters on the data nets that the sizing leaves over the limits.
  set repeater_loads {}
  set repeater_drivers {}
  foreach kind {max_slew max_capacitance} {
    # The body runs in the procedure's own scope, where kind is not set.
    with_output_to_variable report [list report_check_types -$kind -violators]
    set lines 0
    foreach line [split $report "\n"] {
      if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
        continue
      }
      incr lines
      if { [llength [get_ports -quiet $pin_name]] } {
        continue
      }
      set pin [pins_by_name [list $pin_name]]
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
        continue
      }
      # None of sign-off's 14 slew misses after the second round was a lane's
      # or an SRAM's pin, while this session reads up to 693 ps at lanes'
      # input pins, from their timing views. A net with such a load takes a
      # repeater only for the capacitance at its driver (hold24045 to
      # u_bank3's SRAM).
      if { $kind eq "max_slew" } {
        set macro_load 0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          if { [[[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster] isBlock] } {
            set macro_load 1
          }
        }
        if { $macro_load } {
          continue
        }
      }
      set net_name [get_full_name $net]
      if { [get_property $pin direction] eq "output" } {
        dict set repeater_drivers $net_name 1
      } elseif { ![dict exists $repeater_loads $net_name] || $pin_name ni [dict get $repeater_loads $net_name] } {
        dict lappend repeater_loads $net_name $pin_name
      }
    }
    if { $lines == 0 && $kind eq "max_slew" && $macro_nets > 0 } {
      error "the slew report at SS lists no pin over $slew_select ps, where the sizing above left $macro_nets"
    }
  }
  dict for {net_name one} $repeater_drivers {
    if { ![dict exists $repeater_loads $net_name] } {
      set net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
      if { $net eq "" } {
        set net [get_nets $net_name]
      }
      dict set repeater_loads $net_name [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name $pin}]
    }
  }
  set file [open $build/5_7_eco.repeaters.txt w]
  set index 0
  dict for {net_name load_names} $repeater_loads {
    set buffer [insert_repeater $index $load_names]
    if { $buffer eq "" } {
      puts "eco: net $net_name has no free point for a repeater between 30% and 70% of the way, left ($load_names)"
      continue
    }
    set box [[sta::sta_to_db_inst $buffer] getBBox]
    puts [format "eco: net %s, %d loads get %s at (%.1f, %.1f) um" $net_name [llength $load_names] \
      [get_full_name $buffer] [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
      [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
    puts $file [list $index $load_names]
    incr index
  }
  close $file
  puts "eco: $index repeaters"

  # Port registers of core_clk after the mean.
  set port_swaps [late_port_branches core_clk]
  write_slacks $build/5_7_eco.port_vt_swaps.txt $port_swaps
  puts [format "eco: %d clock cells of late port branches swapped, worst setup %.2f ps" [dict size $port_swaps] [worst_slack max]]
  set port_facing [port_register_clock_pins core_clk]
  set port_mean [clock_mean core_clk]

  # Useful skew chains. Each buffer delays the registers' clock at SS by
  # about as much as it takes from their own hold there, so a chain also
  # stops short of skew_hold_floor ps of hold on their data pins.
  puts "eco: useful skew groups"
  set groups [useful_skew_groups]
  puts "eco: [dict size $groups] useful skew groups"
  set file [open $build/5_7_eco.useful_skew.txt w]
  set index 0
  dict for {net_name group} $groups {
    lassign $group pin_names want room
    set delay [expr {min($want, $room)}]
    set loads [pins_by_name $pin_names]
    set first [lindex $loads 0]
    set data_pins [watched_pins $loads]
    set hold_now [worst_slack_to min $data_pins]
    set base [get_property $first arrival_max_rise]
    set stages 0
    set reached 0.0
    set step $skew_setup_step
    while { $stages < $skew_stage_limit && $reached < $delay - 3.0 && $reached + $step <= $room \
              && $hold_now - $step >= $skew_hold_floor } {
      set buffer [insert_skew_buffer $index $stages $loads]
      set loads [get_pins -of_objects $buffer -filter "direction == input"]
      incr stages
      set hold_now [worst_slack_to min $data_pins]
      set step [expr {[get_property $first arrival_max_rise] - $base - $reached}]
      set reached [expr {$reached + $step}]
    }
    puts [format "eco: clock net %s, %d registers, %d buffers delay them %.1f ps (want %.1f, room %.1f), hold %.2f ps" \
      $net_name [llength $pin_names] $stages $reached $want $room $hold_now]
    if { $stages > 0 } {
      puts $file [list $index $net_name $stages $pin_names]
      incr index
    }
  }
  close $file
  puts [format "eco: %d useful skew chains, worst setup %.2f ps" $index [worst_slack max]]
  # Hold cells on a path that misses setup become plain buffers, the slowest
  # on the path first, until its endpoint reaches relocate_aim ps at SS. The
  # clock edits leave the search ports' paths into queue 3's registers a few
  # ps short, and those paths carry up to five of the largest delay cells
  # (srch3_req_tile_y[3], 350 ps of them at SS), where one swap suffices and
  # each swap costs hold at FF, which the hold step pays back at the endpoint.
  set relocate_aim 10.0
  set relocated {}
  set fast_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_[lindex $vt_tags 0]] 0]
  # The paths are read before any swap, since a swap retimes the design under
  # the path objects.
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set points [get_property $path points]
    set cells {}
    for {set i 1} {$i < [llength $points]} {incr i} {
      if { [regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property [lindex $points $i] pin]] -> name] } {
        lappend cells [list [expr {[get_property [lindex $points $i] arrival] \
                                     - [get_property [lindex $points [expr {$i - 1}]] arrival]}] $name]
      }
    }
    if { [llength $cells] > 0 } {
      lappend failing [list [get_full_name [get_property $path endpoint]] [lsort -real -decreasing -index 0 $cells]]
    }
  }
  foreach entry $failing {
    lassign $entry endpoint_name cells
    set endpoint [get_ports -quiet $endpoint_name]
    if { $endpoint eq "" } {
      set endpoint [lindex [pins_by_name [list $endpoint_name]] 0]
    }
    foreach cell $cells {
      if { [worst_slack max $endpoint] >= $relocate_aim } {
        break
      }
      set name [lindex $cell 1]
      if { [dict exists $relocated $name] } {
        continue
      }
      replace_cell [get_cells $name] $fast_buffer
      dict set relocated $name 0
    }
  }
  puts [format "eco: %d failing endpoints with hold cells, %d hold cells made plain buffers, worst setup %.2f ps" \
    [llength $failing] [dict size $relocated] [worst_slack max]]
  # The edit session makes the same swaps, so the figures that it works from
  # are read after them.
  set setup {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $setup_horizon] {
    dict set setup [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set hold {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_select] {
    dict set hold [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  write_slacks $build/5_7_eco.setup_slow.txt $setup
  write_slacks $build/5_7_eco.hold_slow.txt $hold
  write_slacks $build/5_7_eco.relocated.txt $relocated
  puts [format "eco: hold cells swapped at SS, worst setup %.2f ps, worst hold %.2f ps" [worst_slack max] [worst_slack min]]
  puts "eco: [dict size $setup] endpoints within $setup_horizon ps of setup, [dict size $hold] under $hold_select ps of hold, [dict size $relocated] hold cells on failing setup paths"
  puts "eco: [dict size $vt_swaps] cells swapped to the fastest threshold voltage"

  exit
}

if { $corner ne "fast" } {
  error "the edit step runs at the fast corner"
}
set setup [read_slacks $build/5_7_eco.setup_slow.txt]
set hold_slow [read_slacks $build/5_7_eco.hold_slow.txt]
set relocated [read_slacks $build/5_7_eco.relocated.txt]
set vt_swaps [read_slacks $build/5_7_eco.vt_swaps.txt]
set sizes [read_slacks $build/5_7_eco.sizes.txt]
set splits [read_slacks $build/5_7_eco.clock_splits.txt]
puts [format "eco: routed database at FF, worst hold %.2f ps" [worst_slack min]]

# EDIT
# Fill comes out and is noted for later.
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    lappend fill [list [$inst getName] $master [$inst getOrient] {*}[$inst getLocation] [$master getWidth]]
  }
}
remove_fillers
global_route -start_incremental

# SETUP
# Hold repair before routing put delay cells on nets that feed both a
# setup-critical and a hold-critical branch, such as a search input ahead of a
# queue's clock gate and its registers. Every hold cell on a path that misses
# setup becomes a plain buffer, and the hold step below gives each endpoint
# that then misses hold a delay cell of its own. The cells are swapped, not
# removed, since remove_buffers stops the incremental global route (GRT-0703).
set fast_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_[lindex $vt_tags 0]] 0]
set touched {}
set swapped {}
set vacated {}
foreach name [dict keys $relocated] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "hold cell $name is not in $level"
  }
  lappend swapped $inst
  set box [$inst getBBox]
  lappend vacated [list [$box yMin] [$box xMin] [$box xMax]]
  replace_cell [get_cells $name] $fast_buffer
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
puts [format "eco: %d hold cells on failing setup paths made plain buffers, worst hold at FF %.2f ps" \
  [dict size $relocated] [worst_slack min]]
set vt_swapped {}
dict for {name master} $vt_swaps {
  set cell [cell_by_name $name]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  lappend vt_swapped [sta::sta_to_db_inst $cell]
}
puts [format "eco: %d cells swapped to the fastest threshold voltage, worst hold at FF %.2f ps" \
  [dict size $vt_swaps] [worst_slack min]]
foreach {name master} $sizes {
  set cell [cell_by_name $name]
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  lappend vacated [list [$box yMin] [$box xMin] [$box xMax]]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  lappend swapped $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
puts [format "eco: %d cells sized up, worst hold at FF %.2f ps" [expr {[llength $sizes] / 2}] [worst_slack min]]

# IR HOT SPOT
# Sign-off's static drop on VDD of the top routed for the RTL of commit
# 3cf1031 was 2.02% (limit 2%) on a few um of one M1 rail at (271.0, 164.4)
# um, at delaybuf_49_core_clk, a BUFx16f of the core clock's delay chain that
# drives 9.7 fF, beside the clock gate of lane 3 (2.01%); 1.94% was read 2 um
# away (runs/top_rtl25.rst). The buffer becomes a BUFx12f, which draws less
# current on every clock edge for about 2 ps more delay on the register
# tree's common path.
set ir_sizes {delaybuf_49_core_clk BUFx12f_ASAP7_75t_L}
foreach {name master} $ir_sizes {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "IR hot spot cell $name is not in $level"
  }
  if { [[$inst getMaster] getName] eq $master } {
    continue
  }
  set box [$inst getBBox]
  lappend vacated [list [$box yMin] [$box xMin] [$box xMax]]
  replace_cell [cell_by_name $name] [lindex [get_lib_cells */$master] 0]
  lappend swapped $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
puts [format "eco: %d cells at the IR hot spot sized down, worst hold at FF %.2f ps" [expr {[llength $ir_sizes] / 2}] [worst_slack min]]

# CFG CLOCK TREE
# On the top routed for the RTL of commit 3cf1031, cfg_clk reached its
# latest register 439.5 ps after the PLL pin at SS (limit 420 ps), with 11
# leaf nets' registers over 380 ps (runs/top_rtl25.rst). Every buffer and
# inverter of the cfg_clk tree, from the clock's test mux down to the leaves,
# takes the fastest threshold voltage, which brings the whole tree earlier;
# the clock splits below shorten its two longest leaf wires. The hold that
# this costs on paths from cfg_clk registers is repaired by the hold step
# below, which reads the timing after it.
set cfg_tree_swaps 0
set cfg_tree_cells 0
set cfg_mux [get_cells -quiet u_clocking/u_cfg_tmux/u_ao]
if { [llength $cfg_mux] != 1 } {
  error "cfg_clk's test mux u_clocking/u_cfg_tmux/u_ao is not in $level"
}
set cfg_nets [list [[[sta::sta_to_db_inst $cfg_mux] findITerm Y] getNet]]
set cfg_seen {}
while { [llength $cfg_nets] > 0 } {
  set net [lindex $cfg_nets 0]
  set cfg_nets [lrange $cfg_nets 1 end]
  if { [dict exists $cfg_seen [$net getName]] } {
    continue
  }
  dict set cfg_seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^((?:CK)?(?:BUF|INV)[^_]*)_ASAP7_75t_([A-Z]+)$} $master_name -> base flavour] } {
      continue
    }
    incr cfg_tree_cells
    if { $flavour ne [lindex $vt_tags end] } {
      set cell [cell_by_name [$inst getName]]
      replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_[lindex $vt_tags end]] 0]
      lappend vt_swapped $inst
      incr cfg_tree_swaps
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend cfg_nets [$output getNet]
      }
    }
  }
}
# The third round swapped the whole tree, so this round finds it swapped;
# a tree with no buffer at all would mean the search went wrong.
if { $cfg_tree_cells == 0 } {
  error "no cfg_clk tree buffer found behind u_clocking/u_cfg_tmux/u_ao"
}
puts [format "eco: %d of %d cfg_clk tree cells swapped to the fastest threshold voltage, %d nets, worst hold at FF %.2f ps" \
  $cfg_tree_swaps $cfg_tree_cells [dict size $cfg_seen] [worst_slack min]]


# PORT CLOCKS
# The measure step's clock edits and late branch swaps. The nets that the
# edits change lose their wires; the new buffers stay free to move in
# legalization, and the sites of the buffers that go are filled.
lassign [eco4_clock_edits] clock_nets clock_insts clock_vacated
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
lappend swapped {*}$clock_insts
lappend vacated {*}$clock_vacated
set port_swaps [read_slacks $build/5_7_eco.port_vt_swaps.txt]
dict for {name master} $port_swaps {
  set cell [cell_by_name $name]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  lappend vt_swapped [sta::sta_to_db_inst $cell]
}
puts [format "eco: clock edits (%d nets, %d new buffers), %d late port branch cells swapped, worst hold at FF %.2f ps" \
  [llength $clock_nets] [llength $clock_insts] [dict size $port_swaps] [worst_slack min]]
set moved_drivers {}

# Every cell in place is locked, so that legalization moves only the new cells.
# A swapped cell may be wider than before, so it stays free to move.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && $inst ni $swapped } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# USEFUL SKEW CHAINS
# The measure step's chains, each placed at the centre of its registers.
set inserted {}
set file [open $build/5_7_eco.useful_skew.txt]
set skew_lines [split [read $file] "\n"]
close $file
set skew_buffers 0
foreach line $skew_lines {
  if { $line eq "" } {
    continue
  }
  lassign $line index net_name stages pin_names
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [pins_by_name $pin_names] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($sum_x / [llength $pin_names])}]
  set y [expr {round($sum_y / [llength $pin_names])}]
  # A later clock costs the registers' own hold, which only this session
  # reads at FF: the chain stops short where the next buffer would leave less
  # than skew_hold_floor ps of hold on their data pins.
  set loads [pins_by_name $pin_names]
  set data_pins [watched_pins $loads]
  set hold_now [worst_slack_to min $data_pins]
  set step $skew_hold_step
  set chain {}
  while { [llength $chain] < $stages && $hold_now - $step >= $skew_hold_floor } {
    set buffer [insert_skew_buffer $index [llength $chain] $loads]
    lappend chain $buffer
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
    set hold_then [worst_slack_to min $data_pins]
    set step [expr {max($step, $hold_now - $hold_then)}]
    set hold_now $hold_then
  }
  puts [format "eco: clock net %s, %d of %d buffers, hold at FF on its registers' data pins %.2f ps" $net_name \
    [llength $chain] $stages $hold_now]
  foreach buffer $chain {
    set db_buffer [sta::sta_to_db_inst $buffer]
    $db_buffer setLocation $x $y
    $db_buffer setPlacementStatus PLACED
    foreach iterm [$db_buffer getITerms] {
      set buffer_net [$iterm getNet]
      if { $buffer_net != "NULL" && ![$buffer_net isSpecial] } {
        $buffer_net setSigType CLOCK
      }
    }
    lappend inserted $db_buffer
    incr skew_buffers
  }
}
puts [format "eco: %d useful skew buffers in %d chains, worst hold at FF %.2f ps" $skew_buffers \
  [llength [lsearch -all -not $skew_lines ""]] [worst_slack min]]

# REPEATERS
# The measure step's repeaters, at the same points.
set file [open $build/5_7_eco.repeaters.txt]
set repeater_lines [split [read $file] "\n"]
close $file
set repeaters 0
foreach line $repeater_lines {
  if { $line eq "" } {
    continue
  }
  lassign $line index load_names
  set buffer [insert_repeater $index $load_names]
  if { $buffer eq "" } {
    error "repeater $index of the measure step has no free point here"
  }
  lappend inserted [sta::sta_to_db_inst $buffer]
  incr repeaters
}
puts [format "eco: %d repeaters, worst hold at FF %.2f ps" $repeaters [worst_slack min]]

# CLOCK SPLITS
# The tree builder left some leaf buffers up to 120 um from the registers
# that they clock (crossbar lane 1's data registers, runs/top_eco_swaps.rst),
# so the leaf wire's resistance gave those registers up to 147 ps of clock
# slew. On each clock net measured at SS with a register clock pin over
# clock_slew_select ps, the register clock pins more than split_keep um from
# the driver are gathered in groups split_radius um across, from the farthest
# inwards, and each group gets a buffer at its centre. Clock buffers and
# SRAMs on the net stay where they are. The splits go in before the hold
# cells, so that the hold step reads their delay.
set split_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_[lindex $vt_tags 0]] 0]
set split_radius [$block micronsToDbu 15.0]
set split_keep [$block micronsToDbu 20.0]
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set split_index 0
set dbu [$block getDbUnitsPerMicron]
proc inst_centre { pin } {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {net_name count} $splits {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
  if { $net eq "" } {
    set net [get_nets -quiet $net_name]
  }
  if { [llength $net] != 1 } {
    error "clock net $net_name matches [llength $net] nets"
  }
  lassign [inst_centre [get_pins -of_objects $net -filter "direction == output"]] driver_x driver_y
  set far {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if { ![dict exists $register_clock_pins [get_full_name $pin]] } {
      continue
    }
    lassign [inst_centre $pin] x y
    set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if { $reach > $split_keep } {
      lappend far [list $reach $x $y $pin]
    }
  }
  set far [lsort -integer -decreasing -index 0 $far]
  while { [llength $far] > 0 } {
    lassign [lindex $far 0] reach seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry reach x y pin
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $split_radius } {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach entry $group {
      lassign $entry reach x y pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin
    }
    set x [expr {round($sum_x / [llength $group])}]
    set y [expr {round($sum_y / [llength $group])}]
    set buffer [insert_buffer -buffer_cell $split_cell -load_pins $pins \
                  -buffer_name clock_split4_${split_index}_ -net_name clock_split4_net_${split_index}_]
    set db_buffer [sta::sta_to_db_inst $buffer]
    $db_buffer setLocation [expr {$x - [[$db_buffer getMaster] getWidth] / 2}] $y
    $db_buffer setPlacementStatus PLACED
    foreach iterm [$db_buffer getITerms] {
      set buffer_net [$iterm getNet]
      if { $buffer_net != "NULL" && ![$buffer_net isSpecial] } {
        $buffer_net setSigType CLOCK
      }
    }
    lappend inserted $db_buffer
    incr split_index
    puts [format "eco: clock net %s (%d pins over the limit), %d registers get %s at (%.1f, %.1f) um" $net_name \
      $count [llength $pins] [get_full_name $buffer] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts [format "eco: %d clock split buffers, worst hold at FF %.2f ps" $split_index [worst_slack min]]

# HOLD ENDPOINTS
# Every endpoint under hold_select ps at FF or at SS gets delay cells right in
# front of it, so that no other endpoint's path changes, until it reaches
# hold_aim ps at both corners. A cell adds at SS between 2.3 and 2.65 times
# the delay that it adds at FF, so the setup left at SS is estimated with
# setup_ratio and the hold gained at SS with hold_ratio. No cell may leave the
# estimated setup slack under setup_floor ps, and up to three cells go in a
# chain. The third round takes endpoints under 4 ps, aims at 10 ps, and at
# hold_aim_roomy ps where the setup slack is over roomy_setup ps, since each
# round's detailed route moved hold by several ps after the editing session's
# estimate (runs/top_rtl25_eco.rst).
set hold_aim 10.0
set hold_aim_roomy 15.0
set roomy_setup 250.0
set setup_floor 5.0
set setup_ratio 2.7
set hold_ratio 2.0
set least_setup_cost 30.0
set chain_limit 3
set delay_cells {}
foreach size {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  lappend delay_cells [lindex [get_lib_cells */${size}_ASAP7_75t_[lindex $vt_tags 0]] 0]
}

# A later search frees the paths of an earlier one, so the endpoints are
# listed first.
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $hold_select] {
  dict set endpoints [get_full_name [get_property $path endpoint]] 1
}

# LANE INPUTS
# The second round aimed the lanes' input pins 10 ps higher than the rest, at
# 16 ps at FF, and after its route they read as low as -10.3 ps at sign-off
# (u_lane1/xbar_data[18]), while 589 of them read under 15 ps. In sessions at
# FF on the first and the second round's routed databases, the path from
# u_crossbar/g_lane[1].data_q[18] into lane 1 lost 23.5 ps: the route of
# every signal net again made its data wire shorter (47.5 to 32.0 ps), and
# the router moved the clock trunk's wires to the lanes (clock_trunk_4 71.5
# to 73.8 fF, clock_lane_tree_2_0 16.4 to 21.8 fF), which clocked lane 1 10.8
# ps later. A lane input pin is therefore selected and aimed lane_hold_margin
# ps higher; their setup at SS is over 300 ps.
set lane_hold_margin 20.0
set lane_inputs {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr {$hold_select + $lane_hold_margin}]] {
  set pin [get_property $path endpoint]
  # An output port has no cell.
  if { ![catch {get_cells -of_objects $pin} cell] && [llength $cell] == 1
       && [get_property $cell ref_name] eq "bsm_lane" } {
    dict set endpoints [get_full_name $pin] 1
    dict set lane_inputs [get_full_name $pin] 1
  }
}
puts "eco: [dict size $lane_inputs] lane input pins under [expr {$hold_select + $lane_hold_margin}] ps of hold slack at FF"
dict for {pin_name slack} $hold_slow {
  dict set endpoints $pin_name 1
}
puts "eco: [dict size $endpoints] endpoints under $hold_select ps of hold slack at FF or SS"

set cell_counts {}
set index 0
set skipped 0
set short 0
foreach pin_name [dict keys $endpoints] {
  # A macro's bus bit matches as written, and a register's name with
  # brackets only with them escaped.
  set pattern [string map {[ \\[ ] \\]} $pin_name]
  set pin [get_pins -quiet $pattern]
  if { $pin eq "" } {
    set pin [get_pins -quiet $pin_name]
  }
  if { $pin eq "" } {
    set pin [get_ports -quiet $pattern]
  }
  if { [llength $pin] != 1 } {
    error "hold endpoint $pin_name matches [llength $pin] pins"
  }
  if { $pin eq "" } {
    error "hold endpoint $pin_name is not in $level"
  }
  set hold_before [worst_slack min $pin]
  set setup_before $setup_horizon
  if { [dict exists $setup $pin_name] } {
    set setup_before [dict get $setup $pin_name]
  }
  set aim [expr {$setup_before >= $roomy_setup ? $hold_aim_roomy : $hold_aim}]
  set need [expr {$aim - $hold_before}]
  if { [dict exists $lane_inputs $pin_name] } {
    set need [expr {$aim + $lane_hold_margin - $hold_before}]
  }
  if { [dict exists $hold_slow $pin_name] } {
    set need [expr {max($need, ($aim - [dict get $hold_slow $pin_name]) / $hold_ratio)}]
  }
  if { $setup_before < $setup_floor + $least_setup_cost } {
    puts [format "eco: %s hold %.2f setup %.2f ps has no room for a delay cell" $pin_name $hold_before $setup_before]
    incr skipped
    continue
  }

  # insert_buffer appends a number of its own to the names given.
  set load $pin
  set chain {}
  set gained 0.0
  while { $gained < $need && [llength $chain] < $chain_limit } {
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $load \
                  -buffer_name hold_eco4_${index}_ -net_name hold_eco4_net_${index}_]
    incr index
    set chosen [lindex $delay_cells 0]
    foreach cell $delay_cells {
      replace_cell $buffer $cell
      set trial [expr {[worst_slack min $pin] - $hold_before}]
      if { $setup_before - $setup_ratio * $trial < $setup_floor } {
        break
      }
      set chosen $cell
      if { $trial >= $need } {
        break
      }
    }
    replace_cell $buffer $chosen
    lappend chain $buffer
    lappend inserted [sta::sta_to_db_inst $buffer]
    dict incr cell_counts [get_name $chosen]
    set gained [expr {[worst_slack min $pin] - $hold_before}]
    if { $setup_before - $setup_ratio * $gained < $setup_floor + $least_setup_cost } {
      break
    }
    set load [get_pins -of_objects $buffer -filter "direction == input"]
  }
  set estimate [expr {$setup_before - $setup_ratio * $gained}]
  if { $gained < $need } {
    incr short
  }
  puts [format "eco: %s %d cells hold %.2f to %.2f setup %.2f to %.2f ps (estimate)" $pin_name [llength $chain] \
    $hold_before [expr {$hold_before + $gained}] $setup_before $estimate]
}
puts "eco: $skipped endpoints left without a delay cell, $short short of their aim at FF or SS"
puts "eco: delay cells $cell_counts"
puts [format "eco: delay cells in, unrouted, worst hold at FF %.2f ps" [worst_slack min]]


detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $moved_drivers {
  set box [$inst getBBox]
  puts [format "eco: %s placed at x %.3f um" [$inst getName] [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]]
}

# Both nets of every new or swapped cell lose their wires and are routed
# again.
foreach inst [concat $inserted $swapped] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/5_7_eco.congestion.rpt

# FILL
# The fill goes back where the new cells leave it room. A decap placed afresh
# under the kept wires breaks M1 rules, while the kept fill is what the router
# saw before. The rows were full before the ECO, so the sites left free are
# those of the fill that cannot go back and those that a swapped cell left,
# and plain fillers take what the new and swapped cells do not cover. Rows
# run under the lanes and SRAMs, so no row is filled end to end.
set taken {}
foreach inst [concat $inserted $swapped] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set free $vacated
set restored 0
foreach cell $fill {
  lassign $cell name master orient x y width
  set clear 1
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
        set clear 0
        break
      }
    }
  }
  if { $clear } {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    lappend free [list $y $x [expr {$x + $width}]]
  }
}
puts "eco: $restored of [llength $fill] fill cells back in place"

set fillers {}
foreach size {FILLER FILLERxp5} {
  lappend fillers [[ord::get_db] findMaster ${size}_ASAP7_75t_[lindex $vt_tags 0]]
}
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set added 0
foreach piece $free {
  lassign $piece y start end
  # The piece less the new and swapped cells in its row.
  set covers {}
  if { [dict exists $taken $y] } {
    set covers [lsort -integer -index 0 [dict get $taken $y]]
  }
  set gaps {}
  set x $start
  foreach span $covers {
    lassign $span cover_start cover_end
    if { $cover_end <= $x || $cover_start >= $end } {
      continue
    }
    if { $cover_start > $x } {
      lappend gaps [list $x $cover_start]
    }
    set x [expr {max($x, $cover_end)}]
  }
  if { $x < $end } {
    lappend gaps [list $x $end]
  }
  foreach gap $gaps {
    lassign $gap x gap_end
    foreach master $fillers {
      while { $x + [$master getWidth] <= $gap_end } {
        set inst [odb::dbInst_create $block $master hold_eco4_fill_$added]
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        incr added
      }
    }
    if { $x != $gap_end } {
      error "a gap of [expr {$gap_end - $x}] dbu at ($x, $y) takes no filler"
    }
  }
}
puts "eco: $added fillers in the gaps"
global_connect
check_placement

# ROUTE
# The router keeps the wires of untouched nets, and stops with DRT-1231 where
# it cannot match an old wire to its pin's access points. On the top it
# stopped so at scan pins of registers that got no delay cell, so the signal nets of
# every cell within a row and 1 um of a new or swapped cell are routed again,
# and so are the nets of the pins that ECO_REROUTE_FILE lists, one a line,
# from such a stop. Clock nets keep their wires, to keep the tree's arrivals.
# With the threshold voltage swaps it stopped so again, at a register's D
# pin 1.5 um from a swapped cell in the next row: the cells of other
# threshold voltage count as changed too, their own signal nets are routed
# again, and the reach is 2 um.
set moved {}
set halo [expr {[$block micronsToDbu 2.0]}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach inst $vt_swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![dict exists $touched [$net getName]] } {
      dict set moved [$net getName] $net
    }
  }
}
puts "eco: [dict size $moved] signal nets of cells of another threshold voltage"
# In the second round the router stopped so twice more, at scan enable pins
# of registers that no change stood beside (DRT-1231 at
# u_counters/g_counter[3].low[12] and u_crossbar/g_lane[6].data_q[17]), so
# the scan nets of cells within scan_halo um are routed again too.
set scan_halo [expr {[$block micronsToDbu 5.0]}]
set neighbours 0
foreach inst [concat $inserted $swapped $vt_swapped] {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $scan_halo}]
  set right [expr {[$box xMax] + $scan_halo}]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if { ![dict exists $rows $y] } {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry start end other
      if { $other eq $inst || $end < $left || $start > $right } {
        continue
      }
      set near [expr {$end >= [$box xMin] - $halo && $start <= [$box xMax] + $halo}]
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $touched [$net getName]] } {
          continue
        }
        if { !$near && [[$iterm getMTerm] getName] ni {SE SI} } {
          continue
        }
        if { ![dict exists $moved [$net getName]] } {
          dict set moved [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
puts "eco: $neighbours nets of cells within a row and 2 um of a new, swapped or moved cell, or scan nets within 5 um"
set reroute_pins {}
if { [info exists ::env(ECO_REROUTE_FILE)] } {
  set file [open $::env(ECO_REROUTE_FILE)]
  foreach line [split [read $file] "\n"] {
    if { [string trim $line] ne "" && ![string match #* [string trim $line]] } {
      lappend reroute_pins [string trim $line]
    }
  }
  close $file
}
if { [llength $reroute_pins] > 0 } {
  foreach pin_name $reroute_pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if { $inst == "NULL" } {
      error "ECO_REROUTE_FILE names $pin_name, which is not in $level"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    dict set moved [$net getName] $net
  }
}
# Every round before 2026-12-26 stopped at least once with DRT-1231 at a pin
# that no change stood beside (runs/top_eco_round2.rst, runs/top_eco_round3.rst),
# each stop costing about an hour, and the lane's ECO stopped so three times in
# a row until it routed every signal net again (runs/lane_eco_reroute.rst). So
# every signal net is now routed again on its global route guide, as the
# detailed route stage routed it, and only the clock nets keep their wires,
# with the clocking unit's own nets: the cfg divider's output net is typed as
# a signal but carries cfg_clk to its inverter.
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] == "NULL" } {
    continue
  }
  set clocking 0
  foreach iterm [$net getITerms] {
    if { [string match "u_clocking*" [[$iterm getInst] getName]] } {
      set clocking 1
      break
    }
  }
  if { !$clocking } {
    dict set moved [$net getName] $net
  }
}
source [file dirname [info script]]/via_repair.tcl
dict for {name net} [v1_guard] {
  dict set moved $name $net
}
dict for {name net} $moved {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $moved] more nets to route again"
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
detailed_route -output_drc $build/5_7_eco.drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
if { ![design_is_routed] } {
  error "$level has unrouted nets"
}
set report [open $build/5_7_eco.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if { $violations > 0 } {
  error "$level has $violations routing violations after the ECO"
}

v1_repair $level $build/5_7_eco.v1.drc.rpt 3

write_db $build/5_7_eco.odb
