# CLOCK EDITS OF THE FOURTH ROUND
# Sourced by top_eco4.tcl in its measuring and editing sessions, and in a
# session that judges them at global route. Each procedure changes the
# database, which the timer follows, and returns the nets whose wires must go
# and the instances that are new or moved.
#
# Readings on the third round's database after its touch-up, in sessions at
# SS and FF with sign-off's parasitics (runs/top_rtl25_eco4.rst):
# - The reset synchronizer's split buffer (clock_split_18) hangs 163 um from
#   the driver of net22752 (wire22769 at (234, 279) um), at the far end of a
#   wire that also feeds six leaf buffers. Its input read 223 ps of slew and
#   74 ps after the driver at SS, and the synchronizer 92 ps after the mean.
#   The same wire made leaves 20 to 22 late (their registers 67 to 115 ps
#   after the mean), and the three FF hold misses end on their registers.
# - Queue 3's four entry clock gates hang behind a chain of tree delay buffers
#   one stage longer than queue 4's (delaybuf_20, delaybuf_21), and queue 4's
#   gates 1 to 3 one stage longer than gate 0 (delaybuf_19): queue 3's entry
#   registers lay 65 to 69 ps after the mean at SS, queue 4's 43 to 56 ps.
# - Queue 0's gates 0 to 2 and queue 1's gate 1 hang on clkbuf_leaf_2, fed
#   ahead of delaybuf_42, which feeds the other gates of both queues: their
#   registers lay 35 to 53 ps before the mean at SS.

proc eco4_inst { name } {
  global block
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "clock edit: $name is not in the design"
  }
  return $inst
}

proc eco4_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  error "clock edit: [$inst getName] drives no net"
}

proc eco4_input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      return $iterm
    }
  }
  error "clock edit: [$inst getName] has no connected input"
}

proc eco4_require_buffer { inst } {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    error "clock edit: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
}

# A buffer of the tree leaves it: its loads move to the net that feeds it,
# and the buffer and its output net are removed.
proc eco4_bypass { name } {
  set inst [eco4_inst $name]
  eco4_require_buffer $inst
  set input [eco4_input_iterm $inst]
  set feed [$input getNet]
  set out [eco4_output_net $inst]
  set moved {}
  foreach iterm [$out getITerms] {
    if { [$iterm getInst] eq $inst } {
      continue
    }
    $iterm disconnect
    $iterm connect $feed
    lappend moved [$iterm getInst]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      $iterm disconnect
    }
  }
  set box [$inst getBBox]
  set vacated [list [$box yMin] [$box xMin] [$box xMax]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  return [list [list $feed] $moved $vacated]
}

# A leaf buffer takes its input from another net.
proc eco4_refeed { name feeder } {
  set inst [eco4_inst $name]
  eco4_require_buffer $inst
  set input [eco4_input_iterm $inst]
  set old [$input getNet]
  set new [eco4_output_net [eco4_inst $feeder]]
  $input disconnect
  $input connect $new
  return [list [list $old $new] [list $inst]]
}

proc eco4_macro_boxes { } {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc eco4_in_macro { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 - 2000 && $x <= $x1 + 2000 && $y >= $y0 - 2000 && $y <= $y1 + 2000 } {
      return 1
    }
  }
  return 0
}

proc eco4_place { inst x y } {
  global block
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# SYNC FEED
# The synchronizer's registers take their clock from a chain of their own,
# tapped from the output net of tap_name, a buffer of the tree that the
# queues' clock gates hang on, 129 um south of them: a buffer beside the tap
# and one halfway to the registers, both of the fastest threshold voltage.
# clock_split_18 and its branch leave net22752.
proc eco4_sync_feed { tap_name first_master second_master } {
  global block
  set pins [list {u_clocking/u_core_rst_sync/sync_stage1$_DFF_PN0_/CLK} \
              {u_clocking/u_core_rst_sync/rst_n_out$_DFF_PN0_/CLK}]
  set iterms {}
  foreach name $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] != 1 } {
      error "clock edit: $name matches [llength $pin] pins"
    }
    lappend iterms [sta::sta_to_db_pin $pin]
  }
  set sync_net [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    if { [$iterm getNet] ne $sync_net } {
      error "clock edit: the reset synchronizer's registers are on different clock nets"
    }
  }
  set split [eco4_inst clock_split_18_30778]
  if { [eco4_output_net $split] ne $sync_net } {
    error "clock edit: clock_split_18_30778 does not drive the reset synchronizer"
  }
  if { [llength [$sync_net getITerms]] != 3 } {
    error "clock edit: the reset synchronizer's clock net has other loads"
  }
  set old_feed [[eco4_input_iterm $split] getNet]
  set tap_buffer [eco4_inst $tap_name]
  eco4_require_buffer $tap_buffer
  set tap_net [eco4_output_net $tap_buffer]

  set box [$split getBBox]
  set vacated [list [list [$box yMin] [$box xMin] [$box xMax]]]
  foreach iterm [$split getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $split

  set first [odb::dbInst_create $block [[ord::get_db] findMaster $first_master] sync_feed4_0]
  set second [odb::dbInst_create $block [[ord::get_db] findMaster $second_master] sync_feed4_1]
  set middle [odb::dbNet_create $block sync_feed4_net_0]
  $middle setSigType CLOCK
  [$first findITerm A] connect $tap_net
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $sync_net

  set tap_box [$tap_buffer getBBox]
  set x0 [$tap_box xMin]
  set y0 [expr {[$tap_box yMin] + 270}]
  set register_box [[[lindex $iterms 0] getInst] getBBox]
  set x1 [$register_box xMin]
  set y1 [$register_box yMin]
  eco4_place $first $x0 $y0
  set boxes [eco4_macro_boxes]
  set placed 0
  foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65} {
    foreach shift {0 2000 -2000 4000 -4000 6000 -6000} {
      set x [expr {$x0 + $share * ($x1 - $x0) + $shift}]
      set y [expr {$y0 + $share * ($y1 - $y0)}]
      if { ![eco4_in_macro $x $y $boxes] } {
        eco4_place $second $x $y
        set placed 1
        break
      }
    }
    if { $placed } {
      break
    }
  }
  if { !$placed } {
    error "clock edit: no free point for the synchronizer's second feed buffer"
  }
  return [list [list $old_feed $tap_net $middle $sync_net] [list $first $second] $vacated]
}

# Every clock edit of the round, in order. Returns the nets to route again,
# the new or moved instances and the sites that removed cells leave.
proc eco4_clock_edits { } {
  set nets {}
  set insts {}
  set vacated {}
  global sync_tap sync_first sync_second
  lassign [eco4_sync_feed $sync_tap $sync_first $sync_second] n i v
  lappend nets {*}$n
  lappend insts {*}$i
  lappend vacated {*}$v
  foreach name {delaybuf_21_core_clk delaybuf_19_core_clk} {
    lassign [eco4_bypass $name] n i v
    lappend nets {*}$n
    lappend vacated $v
  }
  lassign [eco4_refeed clkbuf_leaf_2_net601 delaybuf_42_core_clk] n i
  lappend nets {*}$n
  return [list $nets $insts $vacated]
}
