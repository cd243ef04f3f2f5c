# Test modes would time scan_en and scan_out against cfg_clk_out at 55% of cfg_clk. The scan_en capture register
# must then sit 154 ps after the cfg_clk_out pin and the scan_out launch register 178 ps before it, which the
# 100 ps core skew limit does not allow. constraint_graph.tcl must exit 1 and print that cycle.

parameter clock_to_q 57.0
parameter setup_time 33.0
parameter short_wire 5.0

mode func_hi {
  period 888.9
  cfg_period 1777.8
  core_uncertainty 26.7
}

node pll         "PLL pin"
node root        "core root"
node divider     "cfg_clk at the cfg test mux"
node cfg_out     "cfg_clk_out pin"
node enable_reg  "core register at a scan_en load"
node chain_reg   "last core register of a chain"
node enable_path "scan_en at the register"
node chain_path  "scan_out at the die pin"

at_most root pll 130.0 "budget from PLL pin to core root"
at_least divider root 80.0 "divider and test mux after the core root"
at_least cfg_out divider 0.0 "forwarded cfg clock after the divider"
at_least enable_reg root 0.0 "top tree has a positive delay"
at_least chain_reg root 0.0 "top tree has a positive delay"
at_most enable_reg chain_reg 100.0 "core skew limit over all core registers"
at_most chain_reg enable_reg 100.0 "core skew limit over all core registers"

at_least enable_path cfg_out {0.55 * $cfg_period + $short_wire} "scan_en budget at the pin, then the route"
at_most enable_path enable_reg {$period - $setup_time - $core_uncertainty} "setup one core period after the cfg edge"
at_least chain_path chain_reg {$clock_to_q + $short_wire} "chain register to the pin"
at_most chain_path cfg_out {$period - $core_uncertainty - 0.55 * $cfg_period} "scan_out budget one core period after launch"
