name,figure,value
bsm_lane,bench_pixels_per_cycle,128
bsm_lane,cell_area_um2,4950.06
bsm_lane,core_area_um2,8021.8
bsm_lane,die_area_um2,8387.58
bsm_lane,excepted_endpoints,0
bsm_lane,exceptions,2
bsm_lane,hold_slack_ns,0.00111
bsm_lane,period_ns,0.8889
bsm_lane,power_mw,6.00586
bsm_lane,setup_slack_ns,0.002616
bsm_lane,synth_cells,26016
bsm_lane,timed_endpoints,44193
bsm_lane,wire_length_um,196865
bsm_top,bench_hit_latency_cycles,17
bsm_top,bench_pixels_per_cycle,128
bsm_top,cell_area_um2,7951.54
bsm_top,core_area_um2,187094
bsm_top,die_area_um2,191073
bsm_top,excepted_endpoints,13647
bsm_top,exceptions,13
bsm_top,hold_slack_ns,0.001926
bsm_top,max_delays_ns,20.7221
bsm_top,period_ns,0.8889
bsm_top,power_mw,152.953
bsm_top,setup_slack_ns,0.001046
bsm_top,synth_cells,38550
bsm_top,timed_endpoints,53621
bsm_top,wire_length_um,994822
