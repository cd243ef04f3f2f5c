source [file dirname [info script]]/common.tcl

read_db $build/5_2_route.odb
set block [ord::get_db_block]

# PARASITICS
# Extraction rewrites the routed wires of every net, and a detailed route in
# the same session then stops on untouched nets (DRT-0206). The stage
# therefore runs twice: ECO_STEP=extract writes the routed database's SPEF,
# and the edit session reads it.
if { [info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_2_route.spef
  exit
}

# OTHER MODES
# Each mode picks its own register for the port delays to count from, so an
# input's hold can read worse in scan_shift than in func_hi (pix_ready into
# the pixel port, 6.6 ps). ECO_STEP=modes lists another mode's hold endpoints
# at the fast corner alone, for the edit session to aim higher there.
if { [info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "modes" } {
  read_spef $build/5_2_route.spef
  set ::clock_tree_built 1
  read_constraints $::env(MODE_SDC)
  set file [open $::env(ECO_MODE_LIST) w]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 2.0] {
    puts $file [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $file
  exit
}

# The SPEF is read ahead of the constraints, as at sign-off, because the port
# delays count from the register nearest the mean clock arrival, picked when
# the constraints are read.
foreach corner_name $corners {
  if { [llength $corners] > 1 } {
    read_spef -corner $corner_name $build/5_2_route.spef
  } else {
    read_spef $build/5_2_route.spef
  }
}
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)

set hold_corner fast
set setup_corner slow
if { $hold_corner ni $corners } {
  error "hold_eco.tcl needs the fast corner loaded (CORNERS)"
}
set setup_checked [expr {$setup_corner in $corners}]

proc endpoint_slack { scene delay {pin ""} } {
  if { $pin eq "" } {
    set paths [find_timing_paths -path_delay $delay -scenes $scene]
  } else {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -to $pin]
  }
  if { [llength $paths] == 0 } {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_worst { label } {
  global hold_corner setup_corner setup_checked
  set line [format "eco: %s, worst hold at %s %.2f ps" $label $hold_corner [endpoint_slack $hold_corner min]]
  if { $setup_checked } {
    append line [format ", worst setup at %s %.2f ps" $setup_corner [endpoint_slack $setup_corner max]]
  }
  puts $line
}

report_worst "routed database"

# HOLD ENDPOINTS
# Every endpoint under hold_select ps at the fast corner gets one delay cell
# right in front of it, so that no other endpoint's path changes. The
# smallest cell that lifts it to hold_aim ps is taken, and none that leaves
# its setup slack at the slow corner under setup_floor ps. Sign-off reads one
# corner a session, and with both loaded the worst hold here reads about
# 0.1 ps apart from it.
set hold_select 2.0
set hold_aim 6.0
set setup_floor 5.0
set least_setup_cost 20.0
set delay_cells {}
foreach size {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  lappend delay_cells ${size}_ASAP7_75t_[lindex $vt_tags 0]
}
if { [info exists ::env(ECO_HOLD_SELECT)] } {
  set hold_select $::env(ECO_HOLD_SELECT)
}

# A later search frees the paths of an earlier one, so the endpoints are
# listed first.
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes $hold_corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $hold_select] {
  lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
}
puts "eco: [llength $endpoints] endpoints under $hold_select ps of hold slack at $hold_corner"

set offsets {}
if { [info exists ::env(ECO_MODE_LISTS)] } {
  set listed {}
  foreach endpoint $endpoints {
    dict set listed [get_full_name [lindex $endpoint 0]] 1
  }
  foreach list_file $::env(ECO_MODE_LISTS) {
    set file [open $list_file]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    foreach line $lines {
      if { $line eq "" } {
        continue
      }
      lassign $line pin_name other_slack
      set pin [get_pins -quiet $pin_name]
      if { [llength $pin] == 0 } {
        set pin [get_ports $pin_name]
      }
      set slack [endpoint_slack $hold_corner min $pin]
      if { $slack > $other_slack } {
        set offset [expr {$slack - $other_slack}]
        if { ![dict exists $offsets $pin_name] || [dict get $offsets $pin_name] < $offset } {
          dict set offsets $pin_name $offset
        }
      }
      if { ![dict exists $listed $pin_name] } {
        dict set listed $pin_name 1
        lappend endpoints [list $pin $slack]
      }
      puts [format "eco: %s reads %.2f ps in [file rootname [file tail $list_file]], %.2f ps here" $pin_name $other_slack $slack]
    }
  }
}

# Takes a delay cell out again, joining its load to its input net.
proc undo_delay_cell { buffer } {
  set inst [sta::sta_to_db_inst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# EDIT
# Fill comes out and every cell in place is locked, so that legalization
# moves only the new cells. The fill is noted for later.
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    lappend fill [list [$inst getName] $master [$inst getOrient] {*}[$inst getLocation] [$master getWidth]]
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

set inserted {}
set cell_counts {}
set index 0
foreach endpoint $endpoints {
  lassign $endpoint pin hold_before
  set pin_name [get_full_name $pin]
  set aim $hold_aim
  if { [dict exists $offsets $pin_name] } {
    set aim [expr {$hold_aim + [dict get $offsets $pin_name]}]
  }
  set setup_before [expr {$setup_checked ? [endpoint_slack $setup_corner max $pin] : 1e6}]
  if { $setup_before < $setup_floor + $least_setup_cost } {
    puts [format "eco: %s hold %.2f setup %.2f ps has no room for a delay cell" $pin_name $hold_before $setup_before]
    continue
  }

  # insert_buffer appends a number of its own to the names given.
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
                -buffer_name hold_eco_${index}_ -net_name hold_eco_net_${index}_]
  incr index
  set chosen ""
  foreach cell $delay_cells {
    replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
    set hold [endpoint_slack $hold_corner min $pin]
    set setup [expr {$setup_checked ? [endpoint_slack $setup_corner max $pin] : 1e6}]
    if { $setup < $setup_floor } {
      break
    }
    set chosen $cell
    if { $hold >= $aim } {
      break
    }
  }
  if { $chosen eq "" } {
    error "[get_full_name $buffer] in front of $pin_name leaves setup under $setup_floor ps"
  }
  replace_cell $buffer [lindex [get_lib_cells */$chosen] 0]
  set hold [endpoint_slack $hold_corner min $pin]
  set setup [expr {$setup_checked ? [endpoint_slack $setup_corner max $pin] : 1e6}]
  puts [format "eco: %s %s hold %.2f to %.2f setup %.2f to %.2f ps" $pin_name $chosen $hold_before $hold $setup_before $setup]
  lappend inserted [sta::sta_to_db_inst $buffer]
  dict incr cell_counts $chosen

  # The steps between delay cells are coarse (HB2 to HB3 is about 20 ps at
  # FF), so a pin still under its aim gets a second, smaller cell where setup
  # allows, starting from an SLVT buffer, the shortest delay there is.
  if { $hold < $aim } {
    set second [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
                  -buffer_name hold_eco_${index}_ -net_name hold_eco_net_${index}_]
    incr index
    set chosen ""
    foreach cell [concat [list BUFx2_ASAP7_75t_SL] $delay_cells] {
      replace_cell $second [lindex [get_lib_cells */$cell] 0]
      set setup [expr {$setup_checked ? [endpoint_slack $setup_corner max $pin] : 1e6}]
      if { $setup < $setup_floor } {
        break
      }
      set chosen $cell
      if { [endpoint_slack $hold_corner min $pin] >= $aim } {
        break
      }
    }
    if { $chosen eq "" } {
      undo_delay_cell $second
      puts "eco: $pin_name has no room for a second cell"
    } else {
      replace_cell $second [lindex [get_lib_cells */$chosen] 0]
      set before $hold
      set hold [endpoint_slack $hold_corner min $pin]
      set setup [expr {$setup_checked ? [endpoint_slack $setup_corner max $pin] : 1e6}]
      puts [format "eco: %s second cell %s hold %.2f to %.2f setup %.2f ps" $pin_name $chosen $before $hold $setup]
      lappend inserted [sta::sta_to_db_inst $second]
      dict incr cell_counts $chosen
    }
  }
}
puts "eco: delay cells $cell_counts"

# SLEW
# Routing can make a data net longer than global route planned: a placement
# buffer with 83 loads read 335 ps of slew at FF in sign-off (limit 320 ps).
# Each net within slew_margin of the limit at either corner gets a buffer in
# front of the half of its loads farthest from its driver.
set slew_margin 15.0
proc timing_pin { iterm } {
  set inst [sta::find_instance [[$iterm getInst] getName]]
  return [$inst find_pin [[$iterm getMTerm] getName]]
}
set slew_nets {}
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew < 320.0 - $slew_margin } {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if { [$net getSigType] ne "CLOCK" && (![dict exists $slew_nets $net] || [dict get $slew_nets $net] < $slew) } {
    dict set slew_nets $net $slew
  }
}
set slew_count 0
dict for {net slew} $slew_nets {
  set net_name [$net getName]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { [$iterm isOutputSignal] } {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y $iterm]
    }
  }
  if { $driver eq "" || [llength $loads] < 4 } {
    puts [format "eco: net %s at %.1f ps has no loads to split" $net_name $slew]
    continue
  }
  lassign $driver driver_x driver_y
  set sorted [lsort -real -index 3 [lmap load $loads {
    lassign $load x y iterm
    list $x $y $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }]]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set centre_x 0.0
  set centre_y 0.0
  foreach load $far {
    set centre_x [expr {$centre_x + [lindex $load 0] / double([llength $far])}]
    set centre_y [expr {$centre_y + [lindex $load 1] / double([llength $far])}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell BUFx10_ASAP7_75t_[lindex $vt_tags 0] \
                -load_pins [lmap load $far {timing_pin [lindex $load 2]}] \
                -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] \
                -buffer_name slew_eco_${slew_count}_ -net_name slew_eco_net_${slew_count}_]
  lappend inserted [sta::sta_to_db_inst $buffer]
  puts [format "eco: net %s at %.1f ps split, %d of %d loads behind a buffer" $net_name $slew [llength $far] [llength $loads]]
  incr slew_count
}
report_worst "delay cells in, unrouted"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Both nets of every new cell lose their wires and are routed again.
set touched {}
foreach inst $inserted {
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
# The fill goes back where the new cells leave it room, and plain fillers take
# the rest. A decap placed afresh under the kept wires breaks M1 rules, while
# the kept fill is what the router saw before.
set taken {}
foreach inst $inserted {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach cell $fill {
  lassign $cell name master orient x y width
  set free 1
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
        set free 0
        break
      }
    }
  }
  if { $free } {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored of [llength $fill] fill cells back in place"
# filler_placement takes the fill already in place for free sites, so the
# gaps are filled here.
set fillers {}
foreach size {FILLER FILLERxp5} {
  lappend fillers [[ord::get_db] findMaster ${size}_ASAP7_75t_[lindex $vt_tags 0]]
}
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set added 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set ends [list [list [$row_box xMax] [$row_box xMax]]]
  if { [dict exists $spans $y] } {
    set ends [concat [lsort -integer -index 0 [dict get $spans $y]] $ends]
  }
  set x [$row_box xMin]
  foreach span $ends {
    lassign $span start end
    foreach master $fillers {
      while { $x + [$master getWidth] <= $start } {
        set inst [odb::dbInst_create $block $master hold_eco_fill_$added]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        incr added
      }
    }
    set x [expr {max($x, $end)}]
  }
}
puts "eco: $added fillers in the gaps"
global_connect
check_placement

# ROUTE
# The router keeps the wires of untouched nets, and stops with DRT-1231 where
# it cannot match an old wire to its pin's access points. The signal nets of
# the cells that abut a new cell are routed again, and so are the nets of the
# pins that ECO_REROUTE_FILE lists, one a line, from such a stop. Clock nets
# keep their wires, to keep the tree's arrivals.
# On the rebuild of 2026-12-26 the router stopped so three times in a row, at
# a different register pin of the staging rows each time (runs/lane_eco_reroute.rst),
# so every signal net is now routed again on its global route guide, as the
# detailed route stage routed it, and only the clock nets keep their wires.
set moved {}
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    set box [$inst getBBox]
    dict lappend edges "[$box yMin] [$box xMin]" $inst
    dict lappend edges "[$box yMin] [$box xMax]" $inst
  }
}
set neighbours 0
foreach inst $inserted {
  set box [$inst getBBox]
  foreach edge [list "[$box yMin] [$box xMin]" "[$box yMin] [$box xMax]"] {
    foreach other [dict get $edges $edge] {
      if { $other eq $inst } {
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
puts "eco: $neighbours nets of abutting cells"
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
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] != "NULL" } {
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
