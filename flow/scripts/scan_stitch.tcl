source [file dirname [info script]]/common.tcl

read_db $build/3_1_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS
# Scan flops are ordered in bands of 8 rows, south to north, alternating
# direction in each band, so a chain walks the area it covers.
set band [expr {round(2.16 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $inst $row $key $x]
  }
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]

# Connects a scan output port to a chain's last flop. The port buffer stays,
# and the tie cell that drove it before is removed once it drives nothing.
proc drive_scan_out { port_name net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver != "NULL" && [string match BUF* [[$driver getMaster] getName]] } {
    set input [$driver findITerm A]
    set old_net [$input getNet]
    $input connect $net
  } else {
    set old_net $port_net
    $bterm connect $net
  }
  while { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]] } {
      break
    }
    set input_net "NULL"
    if { [$driver findITerm A] != "NULL" } {
      set input_net [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
}

# Returns the net that a chain starts from: the scan input's port buffer,
# added here, because the port had no load before the chains were stitched.
proc scan_input { chain } {
  global block
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
  set output [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $output
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# Puts a lockup latch after a chain net, on the clock of the flop that drives
# it, and returns the latch's output net.
proc insert_lockup { net clock chain index } {
  global block latch_master
  set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$index]
  set output [odb::dbNet_create $block scan_lockup_${chain}_${index}_q]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $output
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      $latch setLocation {*}[[$iterm getInst] getLocation]
      $latch setPlacementStatus PLACED
    }
  }
  return $output
}

# CHAINS
# The lane has two chains, chain 0 over the west half and chain 1 over the
# east half. SDFH has only QN, so every stage inverts.
if { $level == "bsm_lane" } {
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set chains {{} {}}
  foreach flop $flops {
    set chain [expr {[lindex $flop 3] < $middle ? 0 : 1}]
    lset chains $chain [concat [lindex $chains $chain] [list [lindex $flop 0]]]
  }
  for {set chain 0} {$chain < 2} {incr chain} {
    set previous [scan_input $chain]
    foreach inst [lindex $chains $chain] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_scan_out "scan_out\[$chain\]" $previous
    puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
  }
}

# TOP CHAINS
# Chain k runs through a segment of top flops and then lane k/2's chain k mod
# 2. Flops are cut into 16 segments by x, west to east, so that each segment
# lies under its lane. Inside a segment the flops are grouped by clock root,
# and a lockup latch on the launching side's clock sits at every change of
# root and ahead of the lane.
if { $level == "bsm_top" } {
  set db [ord::get_db]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

  set roots {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    set net [[$inst findITerm CLK] getNet]
    set root ""
    for {set depth 0} {$depth < 16 && $root == ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" } {
        set root [$net getName]
      } elseif { [regexp {tmux\\?/u_ao$} [$driver getName]] } {
        set root [$driver getName]
      } else {
        set input [expr {[$driver findITerm CLK] != "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
      }
    }
    dict set roots [$inst getName] $root
  }

  set by_x [lsort -integer -index 3 $flops]
  set count [llength $by_x]
  set latches 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $count / 16}]
    set last [expr {($chain + 1) * $count / 16 - 1}]
    set segment {}
    foreach flop [lrange $by_x $first $last] {
      lappend segment [list [dict get $roots [[lindex $flop 0] getName]] {*}$flop]
    }
    set segment [lsort -integer -index 3 $segment]
    set segment [lsort -integer -index 2 $segment]
    set segment [lsort -index 0 $segment]

    set previous [scan_input $chain]
    set previous_root ""
    set previous_clock "NULL"
    foreach entry $segment {
      lassign $entry root inst
      if { $previous_root != "" && $root != $previous_root } {
        set previous [insert_lockup $previous $previous_clock $chain $latches]
        incr latches
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set previous_root $root
      set previous_clock [[$inst findITerm CLK] getNet]
    }
    set previous [insert_lockup $previous $previous_clock $chain $latches]
    incr latches

    set lane [$block findInst u_lane[expr {$chain / 2}]]
    set lane_in [$lane findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set old_net [$lane_in getNet]
    $lane_in connect $previous
    if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 } {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }

    set lane_out [$lane findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set out_net [$lane_out getNet]
    if { $out_net == "NULL" } {
      set out_net [odb::dbNet_create $block lane_scan_out_$chain]
      $lane_out connect $out_net
    }
    drive_scan_out "scan_out\[$chain\]" $out_net
    puts "scan chain $chain: [llength $segment] top flops, then u_lane[expr {$chain / 2}] chain [expr {$chain % 2}]"
  }
  puts "scan lockup latches: $latches"
}

write_db $build/3_2_scan.odb
