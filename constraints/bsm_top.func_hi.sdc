set constraint_mode func_hi
source [file join [file dirname [info script]] bsm_top.common.sdc]
