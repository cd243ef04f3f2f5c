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
flat_timing_estimate,bsm_top flat with 8 lanes,placement estimate (func_hi SS; hold at FF),-269.3,-838.7,-8.2,not run,not run,not recorded
flat_timing_estimate,bsm_top flat with 8 lanes,placement estimate with lane 0 moved (func_lo SS),-523.8,-57225,18.6,not run,not run,not recorded
final_floorplan_failure,bsm_top,floorplan check of placed database with lane 3 moved,not run,not run,not run,not run,not run,not run
slvt_failure,bsm_top with 8 lanes,SLVT share of placed databases against 5%,not run,not run,not run,not run,not run,not run
lane_pixel_skid,bsm_lane,detailed placement,117.1,0,not run,not run,not run,4642
scan_shift,bsm_lane,scan shift simulation of placed netlist,not run,not run,not run,not run,not run,not run
scan_shift,bsm_top,scan shift simulation of placed netlist,not run,not run,not run,not run,not run,not run
reset_xcheck,bsm_top,four-state reset check of elaborated RTL,not run,not run,not run,not run,not run,not run
grant_phase,bsm_top,bench workload (seeds 1 to 6),not run,not run,not run,not run,not run,not recorded
lane_clock_tree,bsm_lane,global route,-203,-8321,-38,0,not run,5683
lane_clock_tree,bsm_lane,global route,-10.2,-12,-51.0,0,not run,5446
lane_clock_tree,bsm_lane,global route,1.5,0,-4.2,0,not run,5407
clock_switch,bsm_top,detailed placement,not run,not run,not run,not run,not run,not run
idle_power,bsm_top,detailed placement,not run,not run,not run,not run,not run,not run
grant_phase,bsm_top,detailed placement,-29.8,-154,not run,not run,not run,97255
lane_routing,bsm_lane,final (extracted),6.6,0,-3.3,0,0,5363
lane_hold_eco,bsm_lane,hold repair on the routed database,not run,not run,-7.1,not run,487249 (stopped),not recorded
lane_hold_eco,bsm_lane,targeted hold ECO,not run,not run,-7.1,not run,router crash,not recorded
top_clock_tree,bsm_top,clock tree (before repair),-235.9,-22949,not run,not run,not run,not recorded
top_clock_tree,bsm_top,clock tree (setup repair stopped),-235.7,not recorded,not run,not run,not run,not recorded
lane_signoff,bsm_lane,final (sign-off run),8.3,0,-7.1,0,0,5363
top_clock_tree_2,bsm_top,clock tree (before repair),-211.8,-13263,not run,not run,not run,not recorded
top_clock_tree_2,bsm_top,setup repair (slow),-211.8,-1943,not run,not run,not run,97649
top_clock_tree_2,bsm_top,hold repair (fast),not run,not run,-13.3,not run,not run,98093
top_routing_2,bsm_top,global route,-152.3,-13959,-9.6,0,not run,98227
top_routing_2,bsm_top,final (flow timing func_hi SS/FF),-104.8,-9820,-31.4,0,0,not recorded
top_clock_taps_2,bsm_top,global route,-227.1,-36939,-22.6,0,not run,98184
top_clock_taps_3,bsm_top,tree stage (setup repair),-97.4,-14784,not run,not run,not run,97482
top_clock_taps_3,bsm_top,global route,-120.4,-23383,-3.2,0,not run,97934
lane_hold_eco,bsm_lane,hold ECO stage on the routed database (59 cells),7.1,0,1.3,not run,0,5368
top_clock_taps_3,bsm_top,final (sign-off timing; 3 router markers),-132.2,-28380,-123.8,169,3,not recorded
top_sram_clocks,bsm_top,final before the hold ECO (sign-off timing groups; 0 router violations),-117.6,-11270,-63.5,0,not run,not recorded
top_hold_eco,bsm_top,hold ECO stage on the routed database (1151 cells; sign-off slack groups; 0 router violations),-117.5,-10760,-21.3,0,not run,not recorded
top_eco_swaps,bsm_top,ECO stage with threshold voltage swaps and SRAM clock driver moves (838 swaps; 1162 delay cells; sign-off slack groups; 0 router violations; SLVT share 8.5% with eight lanes),-101.2,-7510,-1.9,0,not run,not recorded
top_eco_round2,bsm_top,second ECO round with useful skew (66 buffers on 22 leaf nets) and sizing (312 cells) and clock splits (25 buffers) and hold cells (121); sign-off slack electrical and clocks groups; 0 router violations; SLVT share 8.5% with eight lanes,-62.8,-2426,-8.2,0,not run,not recorded
lane_leaves_routed,bsm_lane,final with leaf buffers under the row gates (LANE_TREE=lane_leaves) and the hold ECO (160 cells); flow final reports; 0 router violations; scan_shift FF hold -4.7 ps on pix_valid,5.5,0,-4.7,0,0,4995
top_eco_round3,bsm_top,third ECO round with port register clock buffers (4) and useful skew (19 buffers in 12 chains) and hold cells (391); whole sign-off run SIGNOFF OPEN with 27 checks passing; 0 router violations; fourth (hold-only) round stopped with DRT-1231,-65.8,-1857,-8.7,0,pass (397 of 1984 windows),7787
top_eco_round4,bsm_top,fourth ECO round for hold (54 endpoints given delay cells; second run after a DRT-1231 stop); sign-off slack electrical and clocks groups; 0 router violations; not the default,-65.6,-1883,-0.8,0,not run,not recorded
lane_leaves_adopted,bsm_lane,first build: final with leaf buffers and the pixel port valid registers on a stand-in of their own; hold ECO reading func_lo and scan_shift as well (193 cells); flow final reports; 0 router violations; sign-off failed port-register skew and TT clock slew,14.3,0,1.8,0,0,not recorded
lane_leaves_adopted,bsm_lane,second build: final with a leaf under the valid registers' stand-in and up to 12 leaves a gate; hold ECO (200 cells) and its slew step (1 buffer); flow final reports; 0 router violations,2.0,0,1.9,0,0,not recorded
top_rebuild_leaf_lane,bsm_top,tree stage on the leaf-buffer lane and the RTL with the R channel register (setup repair at the tree stage),-80.0,-7279,not run,not run,not run,not recorded
top_rebuild_leaf_lane,bsm_top,global route with setup and hold repair on the leaf-buffer lane and the RTL with the R channel register (1365 hold buffers),-192.8,-57106,-42.1,0,not run,not recorded
top_rtl25_eco3,bsm_top,third ECO round (11 repeaters; 35 clock cells of late port branches and 2 cfg_clk split buffers to SLVT; 8 useful skew buffers; 1059 delay cells) and threshold voltage touch-up; flow final reports; 0 router violations,-3.4,-6.4,-8.1,not run,0,not recorded
top_rtl25_eco4,bsm_top,fourth ECO round (reset synchronizer feed from the queues' tree; delaybuf_19 and delaybuf_21 out; queue 0/1 gates after delaybuf_42; 12 repeaters; 38 delay cells) and threshold voltage touch-up of queue 3's two clock buffers; flow final reports; 0 router violations,1.0,0,1.9,not run,0,not recorded
