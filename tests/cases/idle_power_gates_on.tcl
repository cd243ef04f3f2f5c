#!/usr/bin/env tclsh
# Run as: tclsh tests/cases/idle_power_gates_on.tcl TOP_NETLIST OUTPUT
# Ties the enable of every lane root gate high, so the lanes stay clocked while they are idle.

if { [llength $argv] != 2 } {
  puts stderr "usage: idle_power_gates_on.tcl TOP_NETLIST OUTPUT"
  exit 2
}
lassign $argv source target

set stream [open $source]
set text [read $stream]
close $stream

set pattern {(u_lane_gate[0-7][/_]u_icg\s+\([^;]*?\.ENA\()([^()]*(?:\([^()]*\))?[^()]*)(\))}
set matches [regexp -all $pattern $text]
if { $matches != 8 } {
  puts stderr "idle_power_gates_on: found $matches lane root gates in $source, expected 8"
  exit 2
}
regsub -all $pattern $text {\11'b1\3} text

set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "idle_power_gates_on: wrote $target"
