run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
top_routability,bsm_top,global placement,-192,-18787,not run,0,not run,85846
top_routability,bsm_top,global placement,-188,-5747,not run,0,not run,85858
top_legalization,bsm_top,detailed placement,-45.4,-568,not run,not run,not run,85894
top_legalization,bsm_top,detailed placement,-24.1,-106,not run,not run,not run,85894
placement,bsm_lane,detailed placement,30.6,0,not run,0,not run,4579
placement,bsm_top,detailed placement,13.3,0,not run,0,not run,95691
