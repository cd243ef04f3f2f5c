set source [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "build/flow/bsm_top/6_final.odb"}]
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fixed macros refuse a move, so each is freed and fixed again.
proc edit { inst command } {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  uplevel 1 $command
  $inst setPlacementStatus $status
}

# LANE 3 FIVE MICRONS EAST
set lane [$block findInst u_lane3]
lassign [$lane getLocation] x y
edit $lane { $lane setLocation [expr {$x + 5 * $dbu}] $y }

# BANK 0 UNMIRRORED
foreach inst [$block getInsts] {
  if { [string match {u_bank0*u_macro} [$inst getName]] } {
    edit $inst { $inst setOrient R0 }
  }
}

file mkdir build/flat/cases
write_db build/flat/cases/top_lane_moved.odb
