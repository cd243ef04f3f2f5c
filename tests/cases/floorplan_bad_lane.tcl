set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/bsm_lane/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PIXEL PIN ON THE SOUTH EDGE
set pin [lindex [[$block findBTerm "pix_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer M5] $x0 0 $x1 $height

# TOP LAYER M7
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]

# CHAIN 1 CUT AFTER ITS FIRST FLOP
set net [[$block findBTerm "scan_in\[1\]"] getNet]
foreach iterm [$net getITerms] {
  if { [$iterm isOutputSignal] } {
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach iterm [$net getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] == "SI" } {
    $iterm disconnect
    break
  }
}

file mkdir $build/cases
write_db $build/cases/floorplan_bad_lane.odb
