# Breaks a placed lane three ways for scripts/check_floorplan.tcl, which must
# then fail: a pixel pin on the south edge, the top routing layer at M7 and a
# scan chain cut after its first flop.
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/bsm_lane/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set pin [lindex [[$block findBTerm "pix_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer M5] [$box xMin] 0 [$box xMax] $height

$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]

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
