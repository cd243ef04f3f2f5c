set constraint_mode scan_shift
source [file join [file dirname [info script]] bsm_top.common.sdc]
