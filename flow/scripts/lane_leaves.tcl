# The lane's clock tree from leaf buffers under its gates, and its repair.
source [file dirname [info script]]/common.tcl

read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center { inst } {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid { items } {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc place_at { inst point } {
  global dbu
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Load pins of a net as {x y iterm}.
proc loads_of { net } {
  set items {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend items [concat [center [$iterm getInst]] [list $iterm]]
    }
  }
  return $items
}

# Splits {x y iterm} items into compact groups of at most size items, by
# cutting the longer side of the bounding box in proportion.
proc groups_of { items size } {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if { $groups <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set cut [expr {round($count * double($groups / 2) / $groups)}]
  return [concat [groups_of [lrange $sorted 0 [expr {$cut - 1}]] $size] [groups_of [lrange $sorted $cut end] $size]]
}

# Puts a buffer of the given master in front of each group of loads, at the
# group's centroid. Returns the buffers' locations.
proc buffer_groups { net groups master prefix } {
  global block
  set points {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach item $group {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $output
    }
    set point [centroid $group]
    place_at $buffer $point
    lappend points $point
    incr index
  }
  return $points
}

# LEAF LEVEL
# Each row gate's registers are spread over the whole width of the lane, so
# every gate drives leaf buffers at the centroids of compact groups of its
# registers and sits at the centroid of its leaves. A gate with three leaves
# or fewer gets the smaller ICGx4DC, so that every gate stage has about the
# same delay, because the tree above cannot see below the gates. A gate
# drives at most 12 leaves. With 8, the pair gate's 301 registers had leaves
# of 38 and clock slew of 63.4 ps at TT (limit 60 ps).
set leaf [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set large_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set small_gate [[ord::get_db] findMaster ICGx4DC_ASAP7_75t_L]
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads [loads_of $gated]
  set size [expr {max(32, ([llength $loads] + 11) / 12)}]
  set name [regsub -all {[\\\[\]/.]+} [$gate getName] _]
  set points [buffer_groups $gated [groups_of $loads $size] $leaf clock_leaf_$name]
  $gate swapMaster [expr {[llength $points] <= 3 ? $small_gate : $large_gate}]
  place_at $gate [centroid $points]
}

# FREE REGISTERS
# Registers without a gate get the same leaves, and a BUFx12f stands in for
# the gate in front of each four leaves.
set clk [$block findNet clk]
set free [odb::dbNet_create $block clock_free]
foreach item [loads_of $clk] {
  set inst [[lindex $item 2] getInst]
  if { [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]] } {
    [lindex $item 2] disconnect
    [lindex $item 2] connect $free
  }
}

# The pixel port's valid registers take pix_ready, whose hold and setup window
# at the port is about 45 ps wide at FF and SS, and each mode counts the port
# delays from its own register, 6.4 ps apart. Behind a leaf they came 11 ps
# after the mean at FF, and no delay cell then fitted in scan_shift. They get
# a stand-in and a leaf of their own, which clocks them before the mean. With
# no leaf they came 50 ps early at SS, over the port registers' skew limit.
set port [odb::dbNet_create $block clock_port]
foreach item [loads_of $free] {
  if { [regexp {^u_pixel_port\\?/(skid|pix)_valid} [[[lindex $item 2] getInst] getName]] } {
    [lindex $item 2] disconnect
    [lindex $item 2] connect $port
  }
}
if { [llength [loads_of $port]] != 2 } {
  error "expected the pixel port's two valid registers, found [llength [loads_of $port]]"
}
buffer_groups $port [list [loads_of $port]] $leaf clock_leaf_port
buffer_groups $clk [list [loads_of $port]] [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_standin_port
odb::dbNet_destroy $port
buffer_groups $free [groups_of [loads_of $free] 32] $leaf clock_leaf_free
buffer_groups $clk [groups_of [loads_of $free] 4] [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_standin
odb::dbNet_destroy $free
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement

read_constraints
set_dont_use $dont_use_cells
estimate_parasitics -placement

# CLOCK TREE
# TritonCTS builds only the clk net, with the gates and stand-ins as its
# sinks. Its leaf buffers take up to 15 sinks unless a fanout limit is set,
# and 15 gates of 5.7 fF each slow the gate stage by 20 ps, so the limit is
# 4 for the tree alone.
set_max_fanout 4 [current_design]
clock_tree_synthesis -clk_nets clk -root_buf BUFx16f_ASAP7_75t_SL -buf_list BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets
set_max_fanout 10000 [current_design]
detailed_placement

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
