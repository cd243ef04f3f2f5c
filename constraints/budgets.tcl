# Arrival times in ps at the slow corner with the 5% late derate, counted from the edge at the clock's input pin.
# at_least LATER EARLIER VALUE REASON means LATER - EARLIER >= VALUE, at_most the same with <=.
# A data node stands for the late arrival of one port path, as its own level's SDC sees it.

# PARAMETERS
parameter hold_uncertainty 8.0
parameter clock_to_q 57.0        ;# SDFHx1 CLK to QN, 54.6 ps at SS
parameter setup_time 33.0        ;# SDFHx1 D setup, 31.5 ps at SS
parameter hold_time 0.0          ;# SDFHx1 D hold is below 0 ps at SS
parameter divider_delay 80.0     ;# divider CLK to QN and the cfg test mux
parameter short_wire 5.0         ;# least route between a pin and a register beside it
parameter reset_route 150.0      ;# core reset synchronizer at the west edge to the farthest lane, about 500 um
parameter reset_fanout 100.0     ;# buffer tree of rst_n inside a lane

mode func_hi {
  period 888.9
  cfg_period 1777.8
  fab_period 1000.0
  core_uncertainty 26.7
  cfg_uncertainty 53.4
  fab_uncertainty 30.0
  srch_share 0.40
  control_share 0.55
  pixel_budget {0.40 * $period + 125.0}
  ocv_spread {0.10 * $period}
  port_window {max(0.05 * $period, 30.0)}
}

mode func_lo {
  period 1333.3
  cfg_period 2666.6
  fab_period 1000.0
  core_uncertainty 40.0
  cfg_uncertainty 80.0
  fab_uncertainty 30.0
  srch_share 0.40
  control_share 0.55
  pixel_budget {0.40 * $period + 125.0}
  ocv_spread {0.10 * $period}
  port_window {max(0.05 * $period, 30.0)}
}

mode scan_shift {
  period 10000.0
  cfg_period 10000.0
  fab_period 10000.0
  core_uncertainty 300.0
  cfg_uncertainty 300.0
  fab_uncertainty 300.0
  srch_share 0.55
  control_share 0.55
  pixel_budget {0.55 * $period + 125.0}
  ocv_spread {0.10 * $period}
  port_window {max(0.05 * $period, 30.0)}
}

# CLOCK NODES
node pll            "clock input pin (pll_hi_clk, pll_lo_clk, or scan_clk in shift)"
node root           "core root at the core test mux"
node gate           "lane root gate clock pin"
node lane_root      "lane clk pin, after its root gate"
node lane_early     "earliest lane register"
node lane_late      "latest lane register"
node lane_mean      "mean lane register arrival, the lane SDC's reference"
node lane_in_reg    "lane register at a registered input"
node lane_out_reg   "lane register at a registered or pixel output"
node lane_cap_reg   "lane register capturing pix_ready or rst_n"
node top_early      "earliest top core register"
node top_late       "latest top core register"
node top_mean       "mean top core register arrival, the top SDC's reference"
node queue_reg      "request queue register at a search port"
node xbar_reg       "top lane output register below the lane"
node credit_reg     "top register capturing a lane's registered output"
node reset_reg      "core reset synchronizer output register"
node cfg_peer       "core register exchanging data with cfg registers"
node divider        "cfg_clk at the cfg test mux output"
node cfg_reg        "cfg register"
node cfg_out        "cfg_clk_out pin"
node fab_reg        "fab register at an AXI4 port"
node fab_mean       "mean fab register arrival"

# DATA NODES
node srch_in        "search input, from the die pin to the queue register"
node srch_out       "search output, from the queue register to the die pin"
node xbar_top       "crossbar beat at the lane pin, top side"
node xbar_lane      "crossbar beat at the lane input register, lane side"
node credit_lane    "registered lane output at the lane pin, lane side"
node credit_top     "registered lane output at the top register, top side"
node reset_top      "rst_n at the lane pin, top side"
node reset_lane     "rst_n at the lane registers, lane side"
node pixel_lane     "pixel output at the lane pin, lane side"
node pixel_top      "pixel output at the die pin, top side"
node ready_top      "pix_ready at the lane pin, top side"
node ready_lane     "pix_ready at the lane register, lane side"
node cfg_to_core    "cfg register to core register"
node core_to_cfg    "core register to cfg register"
node axil_in        "AXI4-Lite input, from the die pin to the cfg register"
node axil_out       "AXI4-Lite output, from the cfg register to the die pin"
node axi_in         "AXI4 input, from the die pin to the fab register"
node axi_out        "AXI4 output, from the fab register to the die pin"

# CLOCK TREE
at_least -modes {func_hi func_lo} root pll 124.0 "mux chain read at 118 ps at SS, with the late derate"
at_least -modes {scan_shift} root pll 0.0 "scan_clk reaches the root through the test mux alone"
at_most root pll 130.0 "budget from PLL pin to core root"
at_least gate root 0.0 "trunk and H-tree have a positive delay"
at_most gate root 225.0 "budget of trunk and H-tree"
at_least lane_root gate 0.0 "root gate has a positive delay"
at_most lane_root gate 30.0 "budget of the lane root gate"
at_least lane_early lane_root 0.0 "lane tree has a positive delay"
at_most lane_late lane_root 165.0 "budget of the lane tree from its spine"
at_least top_early root 0.0 "top tree has a positive delay"
at_most -modes {func_hi func_lo} lane_late pll 595.0 "insertion limit from either PLL pin"
at_most -modes {func_hi func_lo} top_late pll 595.0 "insertion limit from either PLL pin"

# SKEW
at_least lane_late lane_early 0.0 "latest lane register after the earliest"
at_least top_late top_early 0.0 "latest top register after the earliest"
at_most lane_late lane_early 100.0 "core skew limit over all core registers"
at_most top_late top_early 100.0 "core skew limit over all core registers"
at_most lane_late top_early 100.0 "core skew limit over all core registers"
at_most top_late lane_early 100.0 "core skew limit over all core registers"

# REGISTER GROUPS
at_least lane_mean lane_early 0.0 "mean within its register group"
at_most lane_mean lane_late 0.0 "mean within its register group"
at_least top_mean top_early 0.0 "mean within its register group"
at_most top_mean top_late 0.0 "mean within its register group"
at_least lane_in_reg lane_early 0.0 "register within its group"
at_most lane_in_reg lane_late 0.0 "register within its group"
at_least lane_out_reg lane_early 0.0 "register within its group"
at_most lane_out_reg lane_late 0.0 "register within its group"
at_least lane_cap_reg lane_early 0.0 "register within its group"
at_most lane_cap_reg lane_late 0.0 "register within its group"
at_least queue_reg top_early 0.0 "register within its group"
at_most queue_reg top_late 0.0 "register within its group"
at_least xbar_reg top_early 0.0 "register within its group"
at_most xbar_reg top_late 0.0 "register within its group"
at_least credit_reg top_early 0.0 "register within its group"
at_most credit_reg top_late 0.0 "register within its group"
at_least reset_reg top_early 0.0 "register within its group"
at_most reset_reg top_late 0.0 "register within its group"
at_least cfg_peer top_early 0.0 "register within its group"
at_most cfg_peer top_late 0.0 "register within its group"

# PORT REGISTERS NEAR THE MEAN
at_most queue_reg top_mean {$port_window} "top port registers near the mean arrival"
at_least queue_reg top_mean {-$port_window} "top port registers near the mean arrival"
at_most lane_in_reg lane_mean {$port_window} "lane port registers near the mean arrival"
at_least lane_in_reg lane_mean {-$port_window} "lane port registers near the mean arrival"
at_most lane_out_reg lane_mean {$port_window} "lane port registers near the mean arrival"
at_least lane_out_reg lane_mean {-$port_window} "lane port registers near the mean arrival"
at_most lane_cap_reg lane_mean {$port_window} "lane port registers near the mean arrival"
at_least lane_cap_reg lane_mean {-$port_window} "lane port registers near the mean arrival"
at_most fab_reg fab_mean {$port_window} "AXI4 port registers near the mean arrival"
at_least fab_reg fab_mean {-$port_window} "AXI4 port registers near the mean arrival"

# CFG CLOCK
at_least -modes {func_hi func_lo} divider root {$divider_delay} "divider and test mux after the core root"
at_least -modes {scan_shift} divider root 0.0 "shift bypasses the divider at the cfg test mux"
at_least cfg_reg divider 0.0 "cfg tree has a positive delay"
at_least cfg_out divider 0.0 "forwarded cfg clock after the divider"
at_most -modes {func_hi func_lo} cfg_reg pll 420.0 "cfg_clk insertion limit"
at_least -modes {func_hi func_lo} cfg_peer cfg_reg 75.0 "cfg registers at least 75 ps ahead of their core peers"
at_most -modes {func_hi func_lo} cfg_peer cfg_reg 100.0 "cfg registers within 100 ps of their core peers"

# CFG AND CORE EXCHANGE
at_least cfg_to_core cfg_reg {$clock_to_q + $short_wire} "cfg launch, clock to output and route"
at_most cfg_to_core cfg_peer {$period - $setup_time - $core_uncertainty} "core capture one core period later"
at_least cfg_to_core cfg_peer {$hold_time + $hold_uncertainty + $ocv_spread} "hold at the core register after padding"
at_least core_to_cfg cfg_peer {$clock_to_q + $short_wire} "core launch, clock to output and route"
at_most core_to_cfg cfg_reg {$period - $setup_time - $cfg_uncertainty} "cfg capture one core period later at worst"
at_least core_to_cfg cfg_reg {$hold_time + $hold_uncertainty + $ocv_spread} "hold at the cfg register after padding"

# SEARCH PORTS (top, against the top's mean arrival)
at_least srch_in top_mean {$srch_share * $period + $short_wire} "outside budget at the pin, then the route"
at_most srch_in queue_reg {$period - $setup_time - $core_uncertainty} "setup at the queue register"
at_least srch_in queue_reg {$srch_share * $period + $hold_time + $hold_uncertainty + $ocv_spread} "hold with the minimum input delay of 0"
at_least srch_out queue_reg {$clock_to_q + $short_wire} "queue register to the pin"
at_most srch_out top_mean {$period - $core_uncertainty - $srch_share * $period} "outside budget after the pin"
at_least srch_out top_mean {$ocv_spread} "hold with the minimum output delay of 0"

# CROSSBAR INPUTS (lane input delay 30% of the period, minimum 0)
at_least xbar_top xbar_reg {$clock_to_q + $short_wire} "top lane output register to the lane pin"
at_most xbar_top lane_mean {0.30 * $period} "lane SDC maximum input delay"
at_least xbar_top lane_mean {$ocv_spread} "lane SDC minimum input delay of 0"
at_least xbar_lane lane_mean {0.30 * $period + $short_wire} "lane route from pin to input register"
at_most xbar_lane lane_in_reg {$period - $setup_time - $core_uncertainty} "setup at the lane input register"
at_least xbar_lane lane_in_reg {0.30 * $period + $ocv_spread + $hold_time + $hold_uncertainty} "hold at the lane input register"

# REGISTERED LANE OUTPUTS (lane output delay 30% of the period, minimum 0)
at_least credit_lane lane_out_reg {$clock_to_q + $short_wire} "lane output register to the lane pin"
at_most credit_lane lane_mean {$period - $core_uncertainty - 0.30 * $period} "lane SDC maximum output delay"
at_least credit_lane lane_mean {$ocv_spread} "lane SDC minimum output delay of 0"
at_least credit_top lane_mean {0.70 * $period - $core_uncertainty + $short_wire} "top route from lane pin to register"
at_most credit_top credit_reg {$period - $setup_time - $core_uncertainty} "setup at the top register"
at_least credit_top credit_reg {0.70 * $period - $core_uncertainty + $ocv_spread + $hold_time + $hold_uncertainty} "hold at the top register"

# LANE RESET (lane input delay half the period, minimum 0)
at_least reset_top reset_reg {$clock_to_q + $reset_route} "reset synchronizer across the die to the lane pin"
at_most reset_top lane_mean {0.50 * $period} "lane SDC maximum input delay"
at_least reset_top lane_mean {$ocv_spread} "lane SDC minimum input delay of 0"
at_least reset_lane lane_mean {0.50 * $period + $reset_fanout} "reset buffer tree inside the lane"
at_most reset_lane lane_cap_reg {$period - $setup_time - $core_uncertainty} "setup at the lane registers"
at_least reset_lane lane_cap_reg {0.50 * $period + $ocv_spread + $hold_time + $hold_uncertainty} "hold at the lane registers"

# PIXEL OUTPUTS (lane output delay pixel_budget, minimum -100 ps)
at_least pixel_lane lane_out_reg {$clock_to_q + $short_wire} "lane pixel register to the lane pin"
at_most pixel_lane lane_mean {$period - $core_uncertainty - $pixel_budget} "lane SDC maximum output delay"
at_least pixel_lane lane_mean {100.0 + $ocv_spread} "lane SDC minimum output delay of -100 ps"
at_least pixel_top lane_mean {$period - $core_uncertainty - $pixel_budget} "top takes the lane's latest promise"
at_most pixel_top top_mean {$period - $core_uncertainty - $srch_share * $period} "top SDC output budget at the die pin"
at_least lane_mean top_mean -100.0 "lane's earliest promise against the top's minimum output delay of 0"

# PIX_READY (lane input delay pixel_budget, minimum -100 ps)
at_least ready_top top_mean {$srch_share * $period} "top SDC input budget at the die pin"
at_most ready_top lane_mean {$pixel_budget} "lane SDC maximum input delay"
at_least top_mean lane_mean -100.0 "top's minimum input delay of 0 against the lane's minimum of -100 ps"
at_least ready_lane lane_mean {$pixel_budget + $short_wire} "lane route from pin to register"
at_most ready_lane lane_cap_reg {$period - $setup_time - $core_uncertainty} "setup at the lane register"
at_least ready_lane lane_cap_reg {$pixel_budget + 100.0 + $ocv_spread + $hold_time + $hold_uncertainty} "hold at the lane register"

# AXI4-LITE (against the cfg_clk_out pin edge)
at_least axil_in cfg_out {$control_share * $cfg_period + $short_wire} "outside budget at the pin, then the route"
at_most axil_in cfg_reg {$cfg_period - $setup_time - $cfg_uncertainty} "setup at the cfg register"
at_least axil_in cfg_reg {$control_share * $cfg_period + $ocv_spread + $hold_time + $hold_uncertainty} "hold with the minimum input delay of 0"
at_least axil_out cfg_reg {$clock_to_q + $short_wire} "cfg register to the pin"
at_most axil_out cfg_out {$cfg_period - $cfg_uncertainty - $control_share * $cfg_period} "outside budget after the pin"
at_least axil_out cfg_out {$ocv_spread} "hold with the minimum output delay of 0"

# AXI4 (against the fab mean arrival)
at_least axi_in fab_mean {0.50 * $fab_period + $short_wire} "outside budget at the pin, then the route"
at_most axi_in fab_reg {$fab_period - $setup_time - $fab_uncertainty} "setup at the fab register"
at_least axi_in fab_reg {0.50 * $fab_period + $ocv_spread + $hold_time + $hold_uncertainty} "hold with the minimum input delay of 0"
at_least axi_out fab_reg {$clock_to_q + $short_wire} "fab register to the pin"
at_most axi_out fab_mean {$fab_period - $fab_uncertainty - 0.50 * $fab_period} "outside budget after the pin"
at_least axi_out fab_mean {$ocv_spread} "hold with the minimum output delay of 0"

# RANGES TO PRINT
watch lane_late pll
watch top_late pll
watch cfg_reg pll
watch lane_mean top_mean
watch cfg_peer cfg_reg
watch xbar_reg lane_mean
watch lane_out_reg top_mean
