set constraint_mode func_lo
source [file join [file dirname [info script]] bsm_top.common.sdc]
