set constraint_mode flow
# ORFS reads a copy of this file from its results folder, where SDC_FILE still names the original.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir bsm_lane.common.sdc]]} {
  set constraints_dir [file dirname $::env(SDC_FILE)]
}
source [file join $constraints_dir bsm_lane.common.sdc]
