# A misspelt command and an undeclared node. constraint_graph.tcl must exit 2 without judging anything.

mode func_hi {
  period 888.9
}

node pll  "PLL pin"
node root "core root"

at_most root pll 130.0 "budget from PLL pin to core root"
at_mots root pll 130.0 "misspelt command"
