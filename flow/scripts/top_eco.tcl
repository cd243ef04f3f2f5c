source [file dirname [info script]]/common.tcl

read_db $build/5_2_route.odb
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
  write_spef $build/5_2_route.spef
  exit
}

# The SPEF is read ahead of the constraints, as at sign-off, because the port
# delays count from the register nearest the mean clock arrival, picked when
# the constraints are read.
if { [llength $corners] != 1 } {
  error "top_eco.tcl loads one corner a session, not $corners"
}
read_spef $build/5_2_route.spef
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
      if { $flavour eq $fastest || [regexp {^HB} $base] || [regexp {^hold[0-9]+$} $name] } {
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

set hold_select 2.0
if { [info exists ::env(ECO_HOLD_SELECT)] } {
  set hold_select $::env(ECO_HOLD_SELECT)
}
set setup_horizon 300.0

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
  set file [open $build/5_3_eco.vt_swaps.txt w]
  dict for {name master} $vt_swaps {
    puts $file [list $name $master]
  }
  close $file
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
  write_slacks $build/5_3_eco.setup_slow.txt $setup
  write_slacks $build/5_3_eco.hold_slow.txt $hold
  write_slacks $build/5_3_eco.relocated.txt $relocated
  puts [format "eco: hold cells swapped at SS, worst setup %.2f ps, worst hold %.2f ps" [worst_slack max] [worst_slack min]]
  puts "eco: [dict size $setup] endpoints within $setup_horizon ps of setup, [dict size $hold] under $hold_select ps of hold, [dict size $relocated] hold cells on failing setup paths"
  puts "eco: [dict size $vt_swaps] cells swapped to the fastest threshold voltage"
  exit
}

if { $corner ne "fast" } {
  error "the edit step runs at the fast corner"
}
set setup [read_slacks $build/5_3_eco.setup_slow.txt]
set hold_slow [read_slacks $build/5_3_eco.hold_slow.txt]
set relocated [read_slacks $build/5_3_eco.relocated.txt]
set vt_swaps [read_slacks $build/5_3_eco.vt_swaps.txt]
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

# SRAM CLOCK DRIVERS
# The tree stage put each SRAM's clock driver beside the SRAM's clock pin.
# Where that is the end of a short row between two SRAMs, the rail feeds the
# driver over up to 11 um from the one via stack of the row, and sign-off's
# static drop read 2.04% at such a driver (runs/top_hold_eco.rst). A driver
# more than ir_reach um from the nearest via on its supply rail moves beside
# that via, on its own row, and its nets are routed again.
set ir_reach 3.0
set via_xs {}
set supply [$block findNet VDD]
foreach swire [$supply getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] } {
      dict lappend via_xs [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set moved_drivers {}
foreach inst [$block getInsts] {
  if { ![string match sram_clock_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  dict for {y xs} $via_xs {
    if { $y < [$box yMin] - 50 || $y > [$box yMax] + 50 } {
      continue
    }
    foreach x $xs {
      if { $nearest eq "" || abs($x - $centre) < abs($nearest - $centre) } {
        set nearest $x
      }
    }
  }
  if { $nearest eq "" } {
    error "no supply via on the rails of [$inst getName]"
  }
  if { abs($nearest - $centre) <= [$block micronsToDbu $ir_reach] } {
    continue
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  set x ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] == [$box yMin] && [$row_box xMin] <= $nearest && [$row_box xMax] >= $nearest } {
      set site [[$row getSite] getWidth]
      set x [expr {[$row_box xMin] + (($nearest - $width / 2 - [$row_box xMin]) / $site) * $site}]
      set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $width))}]
    }
  }
  if { $x eq "" } {
    error "no row under the supply via nearest [$inst getName]"
  }
  lappend vacated [list [$box yMin] [$box xMin] [$box xMax]]
  puts [format "eco: %s moves from x %.3f to %.3f um, %.3f um from the nearest via on its rail" [$inst getName] \
    [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {$x / double([$block getDbUnitsPerMicron])}] \
    [expr {abs($nearest - $centre) / double([$block getDbUnitsPerMicron])}]]
  $inst setLocation $x [$box yMin]
  lappend swapped $inst
  lappend moved_drivers $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $moved_drivers] SRAM clock drivers moved beside a supply via"

# Every cell in place is locked, so that legalization moves only the new cells.
# A swapped cell may be wider than before, so it stays free to move.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && $inst ni $swapped } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# HOLD ENDPOINTS
# Every endpoint under hold_select ps at FF or at SS gets delay cells right in
# front of it, so that no other endpoint's path changes, until it reaches
# hold_aim ps at both corners. A cell adds at SS between 2.3 and 2.65 times
# the delay that it adds at FF, so the setup left at SS is estimated with
# setup_ratio and the hold gained at SS with hold_ratio. No cell may leave the
# estimated setup slack under setup_floor ps, and up to three cells go in a
# chain.
set hold_aim 6.0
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

set inserted {}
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
  set need [expr {$hold_aim - $hold_before}]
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
                  -buffer_name hold_eco_${index}_ -net_name hold_eco_net_${index}_]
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
global_route -end_incremental -congestion_report_file $build/5_3_eco.congestion.rpt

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
        set inst [odb::dbInst_create $block $master hold_eco_fill_$added]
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
set neighbours 0
foreach inst [concat $inserted $swapped $vt_swapped] {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if { ![dict exists $rows $y] } {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry start end other
      if { $other eq $inst || $end < $left || $start > $right } {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $touched [$net getName]] } {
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
puts "eco: $neighbours nets of cells within a row and 2 um of a new, swapped or moved cell"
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
detailed_route -output_drc $build/5_3_eco.drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
if { ![design_is_routed] } {
  error "$level has unrouted nets"
}
set report [open $build/5_3_eco.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if { $violations > 0 } {
  error "$level has $violations routing violations after the ECO"
}

v1_repair $level $build/5_3_eco.v1.drc.rpt 3

write_db $build/5_3_eco.odb
