# Usage: sta -no_splash -exit scripts/idle_power.tcl, with TOP_NETLIST, LANE_NETLIST, SAIF, SAIF_SCOPE and REPORT
# set; TOP_SPEF and LANE_SPEF are read when set.

foreach name {TOP_NETLIST LANE_NETLIST SAIF SAIF_SCOPE REPORT} {
  if { ![info exists ::env($name)] } {
    puts stderr "idle_power: $name is not set"
    exit 2
  }
}
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

proc give_up { message } {
  puts stderr "idle_power: $message"
  exit 2
}

# LIBERTY AT THE TYPICAL CORNER
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib*]
if { [llength $libraries] != 10 } {
  give_up "expected 10 typical Liberty files, found [llength $libraries]"
}
foreach library [lsort $libraries] {
  read_liberty $library
}
foreach macro {fakeram7_128x64 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
# The lane is read as a netlist, so its standard cells count at the top.
if { [catch {
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design bsm_top
} message] } {
  give_up "cannot link the netlists: $message"
}
set lanes {}
foreach index {0 1 2 3 4 5 6 7} {
  set lane [get_cells -quiet u_lane$index]
  if { [llength $lane] != 1 || [get_property $lane ref_name] != "bsm_lane" } {
    give_up "u_lane$index is not a bsm_lane netlist"
  }
  lappend lanes $lane
}

# CLOCKS
# The kit's Liberty is in ps.
create_clock -name pll_hi -period 888.9 [get_ports pll_hi_clk]
create_clock -name pll_lo -period 1333.3 [get_ports pll_lo_clk]
create_clock -name fab_clk -period 1000.0 [get_ports fab_clk]

# PARASITICS
set parasitics "pin loads only"
if { [info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) != "" } {
  if { [catch {
    read_spef $::env(TOP_SPEF)
    foreach lane $lanes {
      read_spef -path [get_name $lane] $::env(LANE_SPEF)
    }
  } message] } {
    give_up "cannot read the parasitics: $message"
  }
  set parasitics $::env(PARASITICS)
}

# ACTIVITY
if { [catch { read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF) } message] } {
  give_up "cannot read $::env(SAIF): $message"
}
report_activity_annotation > $::env(REPORT).annotation

# A scope or name mismatch leaves pins on default activity, so most pins must come from the SAIF.
set counts {saif 0 unannotated 0}
set stream [open $::env(REPORT).annotation]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^(saif|unannotated)\s+(\d+)} $line -> origin count] } {
    dict set counts $origin $count
  }
}
close $stream
set annotated [dict get $counts saif]
set pins [expr { $annotated + [dict get $counts unannotated] }]
if { $pins == 0 || $annotated < 0.9 * $pins } {
  give_up "only $annotated of $pins pins have SAIF activity (scope $::env(SAIF_SCOPE))"
}
report_power -digits 5 > $::env(REPORT).power

# RESULT
# Standard cells are everything but the macro row.
set rows {}
set stream [open $::env(REPORT).power]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total] } {
    dict set rows $group [list $internal $switching $leakage $total]
  }
}
close $stream
foreach group {Sequential Combinational Clock Macro Total} {
  if { ![dict exists $rows $group] } {
    give_up "report_power gave no $group row"
  }
}
set standard [expr { [lindex [dict get $rows Total] 3] - [lindex [dict get $rows Macro] 3] }]

set result [open $::env(REPORT) w]
puts $result "parasitics $parasitics, $annotated of $pins pins annotated"
foreach group {Sequential Combinational Clock Macro Total} {
  puts $result [format "%-14s %s" $group [dict get $rows $group]]
}
puts $result [format "standard_cells_w %.6e" $standard]
close $result
