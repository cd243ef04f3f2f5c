name,figure,value
bsm_lane,bench_pixels_per_cycle,128
bsm_lane,cell_area_um2,5363.3
bsm_lane,core_area_um2,8021.8
bsm_lane,die_area_um2,8387.58
bsm_lane,excepted_endpoints,0
bsm_lane,exceptions,2
bsm_lane,hold_slack_ns,-0.007063
bsm_lane,period_ns,0.8889
bsm_lane,power_mw,6.19617
bsm_lane,setup_slack_ns,0.008251
bsm_lane,synth_cells,26016
bsm_lane,timed_endpoints,44193
bsm_lane,wire_length_um,207367
