#!/usr/bin/env tclsh
# Run as: tclsh tests/cases/clock_switch_forced_gate.tcl TOP_NETLIST OUTPUT
# Ties the enable of the clock mux's pll_hi branch gate high, as if its synchronizer output were stuck at 1 there.
# The interlock still sees the real enable, so pll_lo starts while pll_hi keeps running and the core root gets the
# OR of both clocks.

if { [llength $argv] != 2 } {
  puts stderr "usage: clock_switch_forced_gate.tcl TOP_NETLIST OUTPUT"
  exit 2
}
lassign $argv source target

set stream [open $source]
set text [read $stream]
close $stream

# The gate's instance statement, with a flat escaped name or a plain one
set pattern {(u_clocking[/_]u_clock_mux[/_]u_gate_hi[/_]u_icg\s+\([^;]*?\.ENA\()([^()]*(?:\([^()]*\))?[^()]*)(\))}
set matches [regexp -all $pattern $text]
if { $matches != 1 } {
  puts stderr "clock_switch_forced_gate: found $matches pll_hi branch gates in $source, expected 1"
  exit 2
}
regsub $pattern $text {\11'b1\3} text

set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "clock_switch_forced_gate: wrote $target"
