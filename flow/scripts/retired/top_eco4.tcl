source [file dirname [info script]]/common.tcl

# FOURTH ROUND
# The third round's stage (top_eco3.tcl) on the database that it routed,
# mainly for hold: the threshold voltage swaps, the sizing and the hold
# endpoints run as before, and the port register clocks and the useful skew
# are left out.
read_db $build/5_5_eco.odb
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
  write_spef $build/5_5_eco.spef
  exit
}

# The SPEF is read ahead of the constraints, as at sign-off, because the port
# delays count from the register nearest the mean clock arrival, picked when
# the constraints are read.
if { [llength $corners] != 1 } {
  error "top_eco.tcl loads one corner a session, not $corners"
}
read_spef $build/5_5_eco.spef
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
set slew_select 300.0
set slew_aim 280.0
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

proc useful_skew_groups { } {
  global skew_margin skew_least
  set wanted {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -of_objects $endpoint]
    if { [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] } {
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


# PORT REGISTER CLOCKS
# Sign-off holds the core_clk registers that face a port to within 5% of the
# period of their mean clock arrival (44.4 ps in func_hi). After the second
# round, queue 3's pointer registers stood 71.9 ps late at SS
# (runs/top_eco_round2.rst): their leaf buffer drives a long wire, and is
# itself fed through a repair buffer. Port registers of core_clk later than
# the mean by more than port_skew_select ps get a buffer of their own at their
# centre, fed from the net ahead of their leaf buffer, so that they skip the
# leaf's wire. The measure step picks them at SS and the edit step makes the
# same buffers.
set port_skew_clock core_clk
set port_skew_select 30.0
set port_setup_floor 10.0
set port_skew_cells {}
foreach size {BUFx12f BUFx6f BUFx4f BUFx2} {
  lappend port_skew_cells ${size}_ASAP7_75t_[lindex $vt_tags 0]
}

proc port_register_clock_pins { clock_name } {
  set clocked {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    dict set clocked [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set facing {}
  set pins {}
  foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 \
                  -endpoint_path_count 64 -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  foreach pin $pins {
    if { [llength [get_ports -quiet [get_full_name $pin]]] } {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $clocked $name] } {
      dict set facing $name [dict get $clocked $name]
    }
  }
  return [dict values $facing]
}

# The late port registers by leaf net, with the net ahead of the leaf buffer.
proc late_port_groups { clock_name select } {
  set pins [port_register_clock_pins $clock_name]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / max(1, [llength $pins])}]
  set groups {}
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    if { $arrival - $mean <= $select } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_cell [get_cells -of_objects $driver]
    if { ![regexp {^BUF} [get_property $driver_cell ref_name]] } {
      puts [format "eco: port register %s %.1f ps late, behind %s, left" [get_full_name $pin] \
        [expr {$arrival - $mean}] [get_property $driver_cell ref_name]]
      continue
    }
    set parent ""
    foreach iterm [[sta::sta_to_db_inst $driver_cell] getITerms] {
      if { [[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] != "NULL" } {
        set parent [[$iterm getNet] getName]
      }
    }
    set leaf_name [get_full_name $net]
    if { [dict exists $groups $leaf_name] } {
      lassign [dict get $groups $leaf_name] parent pin_names
      dict set groups $leaf_name [list $parent [concat $pin_names [list [get_full_name $pin]]]]
    } else {
      dict set groups $leaf_name [list $parent [list [get_full_name $pin]]]
    }
  }
  puts [format "eco: %d port registers of %s, mean clock arrival %.1f ps, latest %.1f ps" [llength $pins] \
    $clock_name $mean $latest]
  return [list $mean $groups]
}

# One buffer for a group of clock pins, at their centre, fed from the net
# ahead of their leaf buffer.
proc insert_port_clock_buffer { index parent_name pin_names cell_name } {
  set loads [pins_by_name $pin_names]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set leaf [[[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] findITerm CLK] getNet]
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      set leaf_driver $iterm
    }
  }
  if { $leaf_driver eq "" } {
    error "clock net [$leaf getName] has no driving cell"
  }
  set parent ""
  foreach iterm [[$leaf_driver getInst] getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] != "NULL" } {
      set parent [$iterm getNet]
    }
  }
  if { $parent eq "" || [$parent getName] ne $parent_name } {
    error "the leaf buffer of $pin_names is not fed from $parent_name"
  }
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell_name] 0] -load_pins $loads \
                -buffer_name port_clock4_${index}_ -net_name port_clock4_net_${index}_]
  set db_buffer [sta::sta_to_db_inst $buffer]
  foreach iterm [$db_buffer getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "INPUT" } {
      $iterm disconnect
      $iterm connect $parent
    }
  }
  set x [expr {round($sum_x / [llength $loads]) - [[$db_buffer getMaster] getWidth] / 2}]
  set y [expr {round($sum_y / [llength $loads])}]
  $db_buffer setLocation $x $y
  $db_buffer setPlacementStatus PLACED
  foreach iterm [$db_buffer getITerms] {
    set buffer_net [$iterm getNet]
    if { $buffer_net != "NULL" && ![$buffer_net isSpecial] } {
      $buffer_net setSigType CLOCK
    }
  }
  return $buffer
}

# The loads go back to their leaf net, and the buffer and its net are
# removed.
proc remove_port_clock_buffer { buffer leaf } {
  set db_buffer [sta::sta_to_db_inst $buffer]
  set output_net ""
  foreach iterm [$db_buffer getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      set output_net [$iterm getNet]
    }
  }
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] ne $db_buffer } {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  foreach iterm [$db_buffer getITerms] {
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $db_buffer
  odb::dbNet_destroy $output_net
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
  set file [open $build/5_6_eco.vt_swaps.txt w]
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
  write_slacks $build/5_6_eco.clock_splits.txt $split_nets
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
  write_slacks $build/5_6_eco.sizes.txt $sizes

  # Late port registers, ahead of the useful skew, which leaves port
  # registers alone. Each group takes the fastest buffer that brings it
  # within port_skew_select ps of the mean and leaves setup on its data pins
  # no worse than port_setup_floor ps, or no worse than before where it was
  # already under that. A group that no buffer serves keeps its leaf.
  set port_groups {}
  set file [open $build/5_6_eco.port_clocks.txt w]
  set index 0
  dict for {leaf_name group} $port_groups {
    lassign $group parent pin_names
    set loads [pins_by_name $pin_names]
    set leaf [[[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] findITerm CLK] getNet]
    set data_pins [get_pins -of_objects [get_cells -of_objects $loads] -filter "lib_pin_name == D"]
    set setup_before [worst_slack_to max $data_pins]
    set floor [expr {min($setup_before, $port_setup_floor)}]
    set latest_before [expr {[tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin arrival_max_rise}]] - $mean}]
    set buffer [insert_port_clock_buffer $index $parent $pin_names [lindex $port_skew_cells 0]]
    set chosen ""
    foreach cell_name $port_skew_cells {
      replace_cell $buffer [lindex [get_lib_cells */$cell_name] 0]
      set latest [expr {[tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin arrival_max_rise}]] - $mean}]
      set setup_now [worst_slack_to max $data_pins]
      if { $latest <= $port_skew_select && $setup_now >= $floor } {
        set chosen $cell_name
        break
      }
    }
    if { $chosen eq "" } {
      remove_port_clock_buffer $buffer $leaf
      puts [format "eco: %d port registers on %s at %.1f ps from the mean kept, setup on their data %.2f ps" \
        [llength $pin_names] $leaf_name $latest_before $setup_before]
      continue
    }
    puts [format "eco: %d port registers on %s fed from %s by %s, %.1f to %.1f ps from the mean, setup on their data %.2f to %.2f ps" \
      [llength $pin_names] $leaf_name $parent $chosen $latest_before $latest $setup_before $setup_now]
    puts $file [list $index $parent $chosen $pin_names]
    incr index
  }
  close $file

  # Useful skew chains. Each buffer delays the registers' clock at SS by
  # about as much as it takes from their own hold there, so a chain also
  # stops short of skew_hold_floor ps of hold on their data pins. The groups
  # are read twice, the second time with the first chains in.
  set file [open $build/5_6_eco.useful_skew.txt w]
  set index 0
  foreach pass {} {
    set groups [useful_skew_groups]
    puts "eco: pass $pass, [dict size $groups] useful skew groups"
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
      puts [format "eco: %s, %d clock pins, %d buffers delay them %.1f ps (want %.1f, room %.1f), hold %.2f ps" \
        $net_name [llength $pin_names] $stages $reached $want $room $hold_now]
      if { $stages > 0 } {
        puts $file [list $index $net_name $stages $pin_names]
        incr index
      }
    }
  }
  close $file
  puts [format "eco: %d useful skew chains, worst setup %.2f ps" $index [worst_slack max]]
  set relocated {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0] {
    foreach point [get_property $path points] {
      if { [regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> name] } {
        dict set relocated $name 0
      }
    }
  }
  # The edit session makes the same swaps, so the figures that it works from
  # are read after them.
  set fast_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_[lindex $vt_tags 0]] 0]
  foreach name [dict keys $relocated] {
    replace_cell [get_cells $name] $fast_buffer
  }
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
  write_slacks $build/5_6_eco.setup_slow.txt $setup
  write_slacks $build/5_6_eco.hold_slow.txt $hold
  write_slacks $build/5_6_eco.relocated.txt $relocated
  puts [format "eco: hold cells swapped at SS, worst setup %.2f ps, worst hold %.2f ps" [worst_slack max] [worst_slack min]]
  puts "eco: [dict size $setup] endpoints within $setup_horizon ps of setup, [dict size $hold] under $hold_select ps of hold, [dict size $relocated] hold cells on failing setup paths"
  puts "eco: [dict size $vt_swaps] cells swapped to the fastest threshold voltage"

  exit
}

if { $corner ne "fast" } {
  error "the edit step runs at the fast corner"
}
set setup [read_slacks $build/5_6_eco.setup_slow.txt]
set hold_slow [read_slacks $build/5_6_eco.hold_slow.txt]
set relocated [read_slacks $build/5_6_eco.relocated.txt]
set vt_swaps [read_slacks $build/5_6_eco.vt_swaps.txt]
set sizes [read_slacks $build/5_6_eco.sizes.txt]
set splits [read_slacks $build/5_6_eco.clock_splits.txt]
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

# PORT REGISTER CLOCKS
# The measure step's buffers for late port registers.
set file [open $build/5_6_eco.port_clocks.txt]
set port_lines [split [read $file] "\n"]
close $file
foreach line $port_lines {
  if { $line eq "" } {
    continue
  }
  lassign $line index parent cell_name pin_names
  set buffer [insert_port_clock_buffer $index $parent $pin_names $cell_name]
  lappend inserted [sta::sta_to_db_inst $buffer]
  puts [format "eco: %d port registers fed from %s by %s (%s)" [llength $pin_names] $parent [get_full_name $buffer] $cell_name]
}
puts [format "eco: port register buffers in, worst hold at FF %.2f ps" [worst_slack min]]

set file [open $build/5_6_eco.useful_skew.txt]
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
# chain. The second round aimed at 6 ps from 2 ps, and the crossbar's pins
# into lanes 4 to 6 then read -8.2 ps at sign-off, since detailed routing
# lengthened the lane trees' wires and so clocked the lanes about 9 ps later
# at FF (clock_lane_tree_1_4 from 22.9 to 32.9 fF; runs/top_eco_round3.rst).
# The third round takes endpoints under 4 ps, aims at 10 ps, and at
# hold_aim_roomy ps where the setup slack is over roomy_setup ps.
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
  if { [dict exists $hold_slow $pin_name] } {
    set need [expr {max($need, ($hold_aim - [dict get $hold_slow $pin_name]) / $hold_ratio)}]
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
puts "eco: $skipped endpoints left without a delay cell, $short short of $hold_aim ps at FF or SS"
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
global_route -end_incremental -congestion_report_file $build/5_6_eco.congestion.rpt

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
detailed_route -output_drc $build/5_6_eco.drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
if { ![design_is_routed] } {
  error "$level has unrouted nets"
}
set report [open $build/5_6_eco.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if { $violations > 0 } {
  error "$level has $violations routing violations after the ECO"
}

v1_repair $level $build/5_6_eco.v1.drc.rpt 3

write_db $build/5_6_eco.odb
