set constraint_mode scan_shift
source [file join [file dirname [info script]] bsm_top.common.sdc]

# SHIFT PATHS
# While scan_en is 1 every scan flop takes SI and ignores D, and no flop off the chains reaches an SI pin.
# scripts/scan_shift.py proves both on each netlist: it follows every chain from scan_in to scan_out through
# buffers and inverters alone, so that each SI is driven by the previous chain element only, finds every scan
# flop on a chain, traces the SE of every scan flop and clock gate to scan_en (the glitch-free mux's two
# gates aside, whose output the test mux replaces), and fails otherwise. So the functional D inputs, the
# gates' enables, the flops off the chains (synchronizers, reset synchronizers, clock mux enables) and the
# SRAM inputs, since no chain reads an SRAM, are not timed in shift. The tester samples only scan_out while
# it shifts.
set shift_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]
# The PLLs keep running in shift, so the clock mux's synchronizers and the select acknowledge synchronizer
# keep their crossing bounds.
set off_chain_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ DFF*" *] -filter "direction == input && lib_pin_name != CLK"] {
  if {![string match u_clocking/u_clock_mux/* [get_full_name $pin]] && ![string match u_clocking/u_ack_sync/* [get_full_name $pin]]} {
    lappend off_chain_pins $pin
  }
}
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*" *] -filter "direction == input && lib_pin_name != clk"]
set gate_enable_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"] {
  if {![string match u_clocking/u_clock_mux/* [get_full_name $pin]]} {
    lappend gate_enable_pins $pin
  }
}
set_false_path -to [concat $shift_data_pins $off_chain_pins $sram_pins $gate_enable_pins]
set shift_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend shift_outputs $port
  }
}
set_false_path -to $shift_outputs
