set failures 0
source [file join [file dirname [info script]] limits.tcl]

# Prints one figure with its verdict and counts a miss.
proc report { name value pass {target ""} } {
  global failures
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if { !$pass } {
    incr failures
  }
  puts [format "%-28s %-40s %-24s %s" $name $value $target $verdict]
}

# Reads a database into a database object of its own.
proc load { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    error "no design in $path"
  }
  return [$chip getBlock]
}

proc um { value } {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Follows a chain net back to the instance pin that drives it, through
# buffers, inverters and lockup latches. Returns {instance pin} or {port name}.
proc chain_driver { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^DLL} $master] } {
      set net [[$inst findITerm D] getNet]
    } else {
      return [list $inst [[$driver getMTerm] getName]]
    }
    if { $net == "NULL" } {
      return {}
    }
  }
}

# Walks one chain from its scan output port back to its scan input port and
# returns the scan flops and hardened blocks it passes, last first.
proc trace_chain { block chain } {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return {}
  }
  set net [$bterm getNet]
  set passed {}
  for {set step 0} {$step < 100000} {incr step} {
    set driver [chain_driver $net]
    if { $driver == {} } {
      return {}
    }
    lassign $driver inst pin
    if { $inst == "port" } {
      if { $pin != "scan_in\[$chain\]" } {
        return {}
      }
      return $passed
    }
    lappend passed [list $inst $pin]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      set net [[$inst findITerm SI] getNet]
    } elseif { $master == "bsm_lane" && [regexp {^scan_out\[(\d)\]$} $pin -> index] } {
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } else {
      return {}
    }
    if { $net == "NULL" } {
      return {}
    }
  }
  return {}
}

# Checks that no plain flop is left but the synchronizers and the divider,
# and that every scan flop sits on exactly one of the chains.
proc check_scan { block chains lanes_per_chain } {
  set plain 0
  set kept 0
  set scan {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match DFFHQ* $master] } {
      if { [regexp -nocase {sync|div} [$inst getName]] } {
        incr kept
      } else {
        incr plain
      }
    } elseif { [string match SDFH* $master] } {
      dict set scan [$inst getName] 0
    }
  }
  report "plain flops left" "$plain (kept by name: $kept)" [expr {$plain == 0}] "0"
  report "scan flops" [dict size $scan] [expr {[dict size $scan] > 0}] "> 0"

  set broken 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set passed [trace_chain $block $chain]
    if { $passed == {} } {
      incr broken
      report "chain $chain" "does not reach scan_in\[$chain\]" 0
      continue
    }
    set blocks {}
    foreach entry $passed {
      lassign $entry inst pin
      if { [dict exists $scan [$inst getName]] } {
        dict incr scan [$inst getName]
      } else {
        lappend blocks "[$inst getName]/$pin"
      }
    }
    set expected [expr {$lanes_per_chain ? [list "u_lane[expr {$chain / 2}]/scan_out\[[expr {$chain % 2}]\]"] : {}}]
    if { $blocks != $expected } {
      incr broken
      report "chain $chain" "passes {$blocks}" 0 "{$expected}"
    }
  }
  set orphans 0
  set doubles 0
  dict for {name count} $scan {
    if { $count == 0 } {
      incr orphans
    } elseif { $count > 1 } {
      incr doubles
    }
  }
  report "scan chains" "$chains traced, $broken broken" [expr {$broken == 0}] "$chains whole"
  report "scan flops off chains" "$orphans off, $doubles twice" [expr {$orphans == 0 && $doubles == 0}] "0"
}

# Returns the edge of the die that a pin lies on.
proc pin_edge { bterm die } {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box yMax] >= [$die yMax] } { return north }
      if { [$box yMin] <= [$die yMin] } { return south }
      if { [$box xMin] <= [$die xMin] } { return west }
      if { [$box xMax] >= [$die xMax] } { return east }
      return inside
    }
  }
  return unplaced
}

proc pin_x { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Cell area without taps and fill, and the area of blocks, in um2.
proc areas { block } {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if { [$master getType] eq "CORE_SPACER" } {
      continue
    } elseif { [$master isBlock] } {
      set macros [expr {$macros + $area}]
    } elseif { [string match TAPCELL* [$master getName]] } {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $taps $macros]
}

proc check_level { level } {
  global dbu
  set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]/$level
  set floorplan_path [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_2_floorplan.odb"}]
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
  set placed_path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/[dict get {place 3_place.odb final 6_final.odb} $stage]"}]
  set targets [expr {[info exists ::env(TARGETS)] ? $::env(TARGETS) : "signoff/targets.toml"}]
  puts "$level: $placed_path"

  # UTILIZATION
  set block [load $floorplan_path]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  lassign [areas $block] cells taps macros
  set scan_before 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr scan_before
    }
  }
  report "scan swap before sizing" "$scan_before scan flops" [expr {$scan_before > 0}] "> 0"
  set target [expr {[project_target $targets $level start_utilization_pct] / 100.0}]
  if { $level == "bsm_lane" } {
    set start [expr {$cells / $core_area}]
  } else {
    set start [expr {($cells + $taps + $macros) / $core_area}]
  }
  report "start utilization" [format "%.1f%%" [expr {100 * $start}]] [expr {abs($start - $target) <= 0.01}] \
    [format "%.0f%% +- 1" [expr {100 * $target}]]

  set block [load $placed_path]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set tech [[[$block getChip] getDb] getTech]
  lassign [areas $block] cells taps macros
  if { $level == "bsm_lane" } {
    set placed [expr {$cells / $core_area}]
  } else {
    set placed [expr {($cells + $taps + $macros) / $core_area}]
  }
  report "[dict get {place placed final final} $stage] utilization" [format "%.1f%%" [expr {100 * $placed}]] [expr {$placed < $target + 0.10}] \
    [format "< %.0f%%" [expr {100 * $target + 10}]]
  report "die" [format "%.3f x %.3f um" [um [$die dx]] [um [$die dy]]] 1

  # PLACEMENT
  set unplaced 0
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
  report "unplaced instances" $unplaced [expr {$unplaced == 0}] "0"
  set tap_count 0
  foreach inst [$block getInsts] {
    if { [string match TAPCELL* [[$inst getMaster] getName]] } {
      incr tap_count
    }
  }
  report "tap cells" $tap_count [expr {$tap_count > 0}] "> 0"

  # ROUTING LAYERS
  set top_layer [dict get {bsm_lane M6 bsm_top M7} $level]
  set max_level [$block getMaxRoutingLayer]
  set max_name "unset"
  foreach layer [$tech getLayers] {
    if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] == $max_level } {
      set max_name [$layer getName]
    }
  }
  report "top routing layer" $max_name [expr {$max_name == $top_layer}] $top_layer

  if { $level == "bsm_lane" } {
    # LANE PINS
    set misplaced {}
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] != "SIGNAL" && [$bterm getSigType] != "CLOCK" } {
        continue
      }
      set name [$bterm getName]
      set edge [pin_edge $bterm $die]
      set want [expr {[string match pix_* $name] ? "north" : "south"}]
      if { $edge != $want } {
        lappend misplaced "$name ($edge)"
      }
    }
    report "pin sides" "[llength $misplaced] off their edge" [expr {[llength $misplaced] == 0}] "pixels north, rest south"
    foreach name [lrange $misplaced 0 4] {
      puts "  $name"
    }
    set clock [$block findBTerm clk]
    set offset [um [expr {[pin_x $clock] - ([$die xMin] + [$die xMax]) / 2}]]
    report "clock pin from middle" [format "%.2f um" $offset] [expr {abs($offset) <= 1.0}] "<= 1 um"

    check_scan $block 2 0
    return
  }

  # OUTLINE
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set ratio_target [project_target $targets $level outline_ratio]
  report "outline ratio" [format "%.2f (long side north)" $ratio] [expr {abs($ratio - $ratio_target) <= 0.2}] \
    "$ratio_target +- 0.2"

  # LANES
  set lanes {}
  for {set engine 0} {$engine < 8} {incr engine} {
    set lane [$block findInst u_lane$engine]
    if { $lane == "NULL" || [[$lane getMaster] getName] != "bsm_lane" } {
      report "u_lane$engine" missing 0
      return
    }
    lappend lanes $lane
  }
  set problems {}
  set widest_gap 0.0
  set lowest_top [$core yMax]
  for {set engine 0} {$engine < 8} {incr engine} {
    set lane [lindex $lanes $engine]
    set box [$lane getBBox]
    if { [$lane getOrient] != "R0" } {
      lappend problems "u_lane$engine [$lane getOrient]"
    }
    if { [$lane getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
      lappend problems "u_lane$engine not fixed"
    }
    set lowest_top [expr {min($lowest_top, [$box yMax])}]
    if { $engine > 0 } {
      set previous [[lindex $lanes [expr {$engine - 1}]] getBBox]
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      set widest_gap [expr {max($widest_gap, $gap)}]
      if { $gap <= 0 } {
        lappend problems "u_lane$engine not east of u_lane[expr {$engine - 1}]"
      }
    }
  }
  report "lane order and orientation" "[llength $problems] problems" [expr {[llength $problems] == 0}] "R0, west to east"
  foreach problem $problems {
    puts "  $problem"
  }
  set channel_limit [project_target $targets $level lane_channel_um]
  report "widest channel between lanes" [format "%.2f um" $widest_gap] [expr {$widest_gap <= $channel_limit}] \
    "<= $channel_limit um"
  set from_north [um [expr {[$core yMax] - $lowest_top}]]
  report "lane row from north core edge" [format "%.2f um" $from_north] [expr {$from_north <= 6.0}] "<= 6 um"

  # BANK ROW
  set banks {}
  set small {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram7_256x256 { lappend banks $inst }
      fakeram7_128x64 { lappend small $inst }
    }
  }
  report "banks" [llength $banks] [expr {[llength $banks] == 8}] "8"
  report "tag and context SRAMs" [llength $small] [expr {[llength $small] == 2}] "2"
  if { [llength $banks] != 8 || [llength $small] != 2 } {
    return
  }
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  set row_bottom [[[lindex $banks 0] getBBox] yMin]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set problems {}
  foreach bank $banks {
    if { [[$bank getBBox] yMin] != $row_bottom } {
      lappend problems "[$bank getName] off the row"
    }
    if { [[$bank getBBox] yMax] > [[[lindex $lanes 0] getBBox] yMin] } {
      lappend problems "[$bank getName] not below the lanes"
    }
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [lindex $banks [expr {2 * $pair}]]
    set east [lindex $banks [expr {2 * $pair + 1}]]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if { abs($channel - 20.0) > 0.5 } {
      lappend problems [format "pair %d channel %.2f um" $pair $channel]
    }
    if { [$west getOrient] != "MY" || [$east getOrient] != "R0" } {
      lappend problems "pair $pair orientations [$west getOrient] [$east getOrient]"
    }
    foreach inst [list $west $east] side {east west} {
      set pin [[$inst findITerm clk] getBBox]
      set box [$inst getBBox]
      set pin_side [expr {([$pin xMin] - [$box xMin]) < ([$box xMax] - [$pin xMax]) ? "west" : "east"}]
      if { $pin_side != $side } {
        lappend problems "[$inst getName] pins face $pin_side"
      }
    }
    set pair_east [[$east getBBox] xMax]
    set pair_west [[$west getBBox] xMin]
    if { ($pair < 2 && $pair_east > $centre) || ($pair >= 2 && $pair_west < $centre) } {
      lappend problems "pair $pair on the wrong side of the centre"
    }
  }
  set inner_west [[[lindex $banks 3] getBBox] xMax]
  set inner_east [[[lindex $banks 4] getBBox] xMin]
  foreach inst $small {
    set box [$inst getBBox]
    if { [$box xMin] < $inner_west || [$box xMax] > $inner_east
      || [$box yMin] < $row_bottom || [$box yMax] > $row_bottom + [[[lindex $banks 0] getBBox] getDY] } {
      lappend problems "[$inst getName] not at the centre of the bank row"
    }
  }
  report "bank row" "[llength $problems] problems" [expr {[llength $problems] == 0}] "4 mirrored pairs, 20 um"
  foreach problem $problems {
    puts "  $problem"
  }

  # KEEP-OUTS
  set bare 0
  set crossed 0
  foreach inst [concat $lanes $banks $small] {
    set halo [$inst getHalo]
    if { $halo == "NULL" || [um [$halo xMin]] < 1.0 } {
      incr bare
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach row [$block getRows] {
      set r [$row getBBox]
      if { [$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0 } {
        incr crossed
      }
    }
  }
  report "macros without halo" $bare [expr {$bare == 0}] "0"
  report "rows inside halos" $crossed [expr {$crossed == 0}] "0"

  # TOP PINS
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] != "SIGNAL" && [$bterm getSigType] != "CLOCK" } {
      continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm $die]
    if { [regexp {^srch(\d)_} $name -> engine] } {
      set box [[lindex $lanes $engine] getBBox]
      set x [pin_x $bterm]
      set slack [expr {round(6.0 * $dbu)}]
      if { $edge != "north" || $x < [$box xMin] - $slack || $x > [$box xMax] + $slack } {
        lappend misplaced "$name ($edge, [format %.1f [um $x]] um)"
      }
    } elseif { [string match m_axi_* $name] } {
      if { $edge != "south" } {
        lappend misplaced "$name ($edge)"
      }
    } elseif { $edge != "west" } {
      lappend misplaced "$name ($edge)"
    }
  }
  report "pin sides and engine order" "[llength $misplaced] misplaced" [expr {[llength $misplaced] == 0}] \
    "srch over lane, AXI4 south, rest west"
  foreach name [lrange $misplaced 0 4] {
    puts "  $name"
  }

  check_scan $block 16 1
}

# MAIN
if { ![info exists ::env(LEVEL)] || $::env(LEVEL) ni {bsm_lane bsm_top} } {
  puts "LEVEL must be bsm_lane or bsm_top"
  exit 2
}
if { [catch {check_level $::env(LEVEL)} message] } {
  puts "check_floorplan: $message"
  exit 2
}
puts "check_floorplan $::env(LEVEL): $failures failed"
exit [expr {$failures == 0 ? 0 : 1}]
