# Targets of the requirements that the sign-off command does not measure and
# that the locked limits files do not hold. The project's own scripts read
# them from here. Values are copied from the requirements' list of targets.

[bsm_top]
clock_insertion_ps = 595        # insertion delay from either PLL pin, both modes
cfg_insertion_ps = 420          # insertion delay of cfg_clk
clock_skew_ps = 100             # core-clock skew across all lanes and the top
idle_power_pct = 15             # standard-cell idle power against func_hi full load
slvt_share_pct = 28             # Vt mix
start_utilization_pct = 52      # floorplan
lane_channel_um = 12            # floorplan, channels between lanes
outline_ratio = 2.0             # floorplan, about 2:1 with the long side north

[bsm_lane]
slvt_share_pct = 28             # Vt mix
start_utilization_pct = 58      # floorplan
