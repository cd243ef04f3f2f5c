set source [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "build/flow/bsm_top/3_place.odb"}]
read_db $source
set block [ord::get_db_block]

# LANE 0 ON TOP OF LANE 7
# Its crossbar and pixel nets then run across the die, as they would if the
# floorplan changed after the lane was placed.
set lane [$block findInst u_lane0]
$lane setPlacementStatus PLACED
$lane setLocation {*}[[$block findInst u_lane7] getLocation]

file mkdir build/flat/cases
write_db build/flat/cases/flat_lane_far.odb
