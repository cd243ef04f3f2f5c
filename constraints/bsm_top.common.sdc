set hi_period 888.9
set lo_period 1333.3
set fab_period 1000.0
set scan_period 10000.0
set clocking u_clocking

switch $constraint_mode {
  func_hi - flow {
    set core_master pll_hi
    set core_source pll_hi_clk
    set core_period $hi_period
    set other_master pll_lo
    set stopped_gate u_clock_mux/u_gate_lo
  }
  func_lo {
    set core_master pll_lo
    set core_source pll_lo_clk
    set core_period $lo_period
    set other_master pll_hi
    set stopped_gate u_clock_mux/u_gate_hi
  }
  scan_shift {
    set stopped_gate u_clock_mux/u_gate_lo
  }
  default {
    error "constraint_mode $constraint_mode is not func_hi, func_lo, scan_shift or flow"
  }
}
set functional [expr {$constraint_mode ne "scan_shift"}]

# PLL CLOCKS
create_clock -name pll_hi -period $hi_period [get_ports pll_hi_clk]
create_clock -name pll_lo -period $lo_period [get_ports pll_lo_clk]

# CORE AND CFG CLOCKS
if {$functional} {
  # The core root follows the selected PLL through the glitch-free mux and the test mux.
  create_generated_clock -name core_clk -combinational -source [get_ports $core_source] -master_clock $core_master \
    [get_pins $clocking/u_core_tmux/u_ao/Y]
  # Defined on the test mux after the divider, because the tree builder fails on a generated clock at a register output.
  create_generated_clock -name cfg_clk -divide_by 2 -source [get_pins $clocking/u_core_tmux/u_ao/Y] -master_clock core_clk \
    [get_pins $clocking/u_cfg_tmux/u_ao/Y]

  create_generated_clock -name core_clk_out -divide_by 1 -source [get_pins $clocking/u_core_tmux/u_ao/Y] -master_clock core_clk \
    [get_ports core_clk_out]
  create_generated_clock -name cfg_clk_out -divide_by 1 -source [get_pins $clocking/u_cfg_tmux/u_ao/Y] -master_clock cfg_clk \
    [get_ports cfg_clk_out]
}

# FAB AND SCAN CLOCKS
if {$functional} {
  create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
} else {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY
# Generated clocks read a period of 0 until the timer has propagated them, so the periods are listed here.
if {$functional} {
  set periods [list pll_hi $hi_period pll_lo $lo_period fab_clk $fab_period core_clk $core_period \
    core_clk_out $core_period cfg_clk [expr {2.0 * $core_period}] cfg_clk_out [expr {2.0 * $core_period}]]
} else {
  set periods [list pll_hi $hi_period pll_lo $lo_period scan_clk $scan_period]
}
foreach {clock period} $periods {
  set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 10.0) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}

# CASE ANALYSIS
switch $constraint_mode {
  func_hi - func_lo {
    # Functional modes run with the test muxes on the PLL path and the scan enable low.
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
  }
  scan_shift {
    # Shift puts scan_clk on every root and holds the scan enable high.
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
  }
}
# The idle PLL branch of the clock mux is held off, so only the selected PLL reaches the OR gate.
set_case_analysis 0 [get_pins $clocking/$stopped_gate/u_icg/ENA]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# FUNCTIONAL PORTS
if {$functional} {
  set core_edge [at_mean_arrival core_clk]
  set srch_budget [expr {0.40 * $core_period}]
  set srch_inputs [get_ports -filter "direction == input" srch*]
  set srch_outputs [get_ports -filter "direction == output" srch*]
  set_input_delay {*}$core_edge -max $srch_budget $srch_inputs
  set_input_delay {*}$core_edge -min 0.0 $srch_inputs
  set_output_delay {*}$core_edge -max $srch_budget $srch_outputs
  set_output_delay {*}$core_edge -min 0.0 $srch_outputs

  set fab_edge [at_mean_arrival fab_clk]
  set axi_budget [expr {0.50 * $fab_period}]
  set axi_inputs [get_ports -filter "direction == input" m_axi_*]
  set axi_outputs [get_ports -filter "direction == output" m_axi_*]
  set_input_delay {*}$fab_edge -max $axi_budget $axi_inputs
  set_input_delay {*}$fab_edge -min 0.0 $axi_inputs
  set_output_delay {*}$fab_edge -max $axi_budget $axi_outputs
  set_output_delay {*}$fab_edge -min 0.0 $axi_outputs

  set cfg_edge [at_mean_arrival cfg_clk_out]
  set control_budget [expr {0.55 * 2.0 * $core_period}]
  set control_inputs [get_ports -filter "direction == input" {s_axil_* clk_sel *_rst_n scan_in* scan_en scan_mode}]
  if {$constraint_mode eq "flow"} {
    # The flow leaves scan_mode free, so scan_clk reaches the test muxes as data. It gets the budget of the
    # other west-edge pins and ends at no timed endpoint.
    set control_inputs [concat $control_inputs [get_ports scan_clk]]
  }
  set control_outputs [get_ports -filter "direction == output" {s_axil_* clk_sel_ack scan_out*}]
  set_input_delay {*}$cfg_edge -max $control_budget $control_inputs
  set_input_delay {*}$cfg_edge -min 0.0 $control_inputs
  set_output_delay {*}$cfg_edge -max $control_budget $control_outputs
  set_output_delay {*}$cfg_edge -min 0.0 $control_outputs
}

# SHIFT PORTS
if {!$functional} {
  set scan_edge [at_mean_arrival scan_clk]
  set control_budget [expr {0.55 * $scan_period}]
  set shift_inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni {pll_hi_clk pll_lo_clk scan_clk fab_clk}} {
      lappend shift_inputs $port
    }
  }
  set_input_delay {*}$scan_edge -max $control_budget $shift_inputs
  set_input_delay {*}$scan_edge -min 0.0 $shift_inputs
  set_output_delay {*}$scan_edge -max $control_budget [all_outputs]
  set_output_delay {*}$scan_edge -min 0.0 [all_outputs]
}

# ASYNCHRONOUS INPUTS
# The resets and clk_sel go only into synchronizers, so they are bounded and not timed to a clock edge.
# The bound counts from the port delay and leaves one pll_hi period for the route to the synchronizer.
# An input's delay counts from its reference's clock arrival (cfg_clk_out at its own port in the
# functional modes), so the input bounds keep clock latency: the capture register's arrival then stands
# against that reference, and the route keeps its period once the tree is built. With
# -ignore_clock_latency the launch still carried the reference's arrival (1.3 ns after the first top
# tree) while the capture side lost its own, and every input bound failed by that latency. The output
# bounds below keep -ignore_clock_latency: there OpenSTA adds no arrival of the output's reference, and
# the launch register's own arrival counts against the bound.
set async_bound [expr {$control_budget + $hi_period}]
set_max_delay $async_bound -from [get_ports {core_rst_n cfg_rst_n fab_rst_n clk_sel}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n fab_rst_n clk_sel}]

# SCAN PORTS IN FUNCTIONAL MODES
if {$functional} {
  # Scan data is shifted only in scan_shift, which times it against scan_clk. Here a 55% cfg_clk budget cannot meet
  # a core_clk register one core period away, so scan_in and scan_out keep a bound and their hold check.
  set_max_delay $async_bound -from [get_ports scan_in*]
  # A scan_out port carries its chain's last flop, which in the functional modes is a core register of the
  # top or of a lane as far as the east end of the die. Nothing samples it there, so its bound is one
  # cfg_clk period, the period of its port budget's clock, after that budget.
  set_max_delay -ignore_clock_latency [expr {$control_budget + 2.0 * $core_period}] -to [get_ports scan_out*]
}
if {$constraint_mode eq "flow"} {
  # The flow leaves the test pins free so that shift paths get hold repair. They change only with the clocks
  # stopped and are held in every sign-off mode, so their fanout gets a bound and no hold padding.
  set_max_delay $async_bound -from [get_ports {scan_en scan_mode}]
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# FORWARDED CLOCK PORTS IN THE FLOW
if {$constraint_mode eq "flow"} {
  # OpenSTA lists a port that only carries a forwarded clock as an unconstrained output. A zero delay against
  # the master clock names the port's clock and times nothing, because the port is its own generated clock's source.
  set_output_delay -clock core_clk 0.0 [get_ports core_clk_out]
  set_output_delay -clock cfg_clk 0.0 [get_ports cfg_clk_out]
}

# FORWARDED CLOCK PORTS IN SHIFT
if {!$functional} {
  # In shift the forwarded clock ports carry scan_clk, which reaches them ahead of the registers' mean arrival.
  # Nothing samples them as data, so they keep a bound and no hold check.
  set_max_delay -ignore_clock_latency $async_bound -to [get_ports {core_clk_out cfg_clk_out}]
  set_false_path -hold -to [get_ports {core_clk_out cfg_clk_out}]
}

# CLOCK CROSSINGS
# pll_hi, pll_lo, fab_clk and scan_clk are asynchronous. Paths between their families end in synchronizers or
# asynchronous FIFOs, so each direction keeps a bound of the smaller period and no hold check.
if {$functional} {
  set core_family [get_clocks [list $core_master core_clk cfg_clk core_clk_out cfg_clk_out]]
  set crossings [list \
    [list $core_family [get_clocks $other_master] [expr {min($core_period, $hi_period)}]] \
    [list [get_clocks $other_master] $core_family [expr {min($core_period, $hi_period)}]] \
    [list $core_family [get_clocks fab_clk] [expr {min($core_period, $fab_period)}]] \
    [list [get_clocks fab_clk] $core_family [expr {min($core_period, $fab_period)}]]]
} else {
  set crossings [list \
    [list [get_clocks pll_hi] [get_clocks pll_lo] $hi_period] \
    [list [get_clocks pll_lo] [get_clocks pll_hi] $hi_period] \
    [list [get_clocks pll_lo] [get_clocks scan_clk] $lo_period]]
}
foreach crossing $crossings {
  lassign $crossing launch capture bound
  set_max_delay -ignore_clock_latency $bound -from $launch -to $capture
  set_false_path -hold -from $launch -to $capture
}
