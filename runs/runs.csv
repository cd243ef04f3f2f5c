run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
top_routability,bsm_top,global placement,-192,-18787,not run,0,not run,85846
top_routability,bsm_top,global placement,-188,-5747,not run,not run,not run,85858
top_legalization,bsm_top,detailed placement,-45.4,-568,not run,not run,not run,85894
top_legalization,bsm_top,detailed placement,-24.1,-106,not run,not run,not run,85894
top_queue_placement,bsm_top,detailed placement,-236,-5071,not run,not run,not run,not recorded
top_queue_placement,bsm_top,resize,-687,-34852,not run,not run,not run,not run
placement,bsm_lane,detailed placement,29.3,0,not run,0,not run,4687
placement,bsm_top,detailed placement,-80.2,-1131,not run,0,not run,95811
top_head_stage,bsm_top,detailed placement,-55.1,-3531,not run,not run,not run,not recorded
top_head_stage,bsm_top,detailed placement,-31.1,-181,not run,not run,not run,95912
