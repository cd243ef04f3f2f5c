set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
set figures_path $::env(FLAT_OUT).figures
set report_path $::env(FLAT_OUT).rpt
file delete $figures_path
set figures [open $figures_path.part w]

proc figure { key value } {
  global figures
  puts $figures "$key $value"
}

# Returns what a report prints, and passes its errors on.
proc capture { script } {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if { $failed } {
    return -options $options $message
  }
  return $text
}

proc ps { seconds } {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# LIBERTY
# The sequential libraries come from run-time copies whose clock gates pass
# an edge with SE held at 1 (see flat_timing.tcl).
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  if { [string match *_SEQ_* $lib] } {
    set lib $::env(FLAT_LIBERTY)/[file tail $lib]
  }
  read_liberty $lib
}
foreach sram {fakeram7_128x64 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# NETLISTS
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bsm_top
set lanes [get_cells -filter "ref_name == bsm_lane" *]
if { [llength $lanes] == 0 } {
  error "no bsm_lane instance in $::env(TOP_NETLIST)"
}
figure lanes [llength $lanes]

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# A driver without a load has no net to annotate. A driver with loads that
# the SPEF leaves out, wholly or in part, counts as a miss, and so does a name
# that cannot be found again.
proc has_load { name } {
  set pins [sta::get_port_pins_error driver [sta::get_ports_or_pins $name]]
  if { $pins eq {} } {
    return 1
  }
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while { [$edges has_next] } {
        if { [[$edges next] role] eq "wire" } {
          $edges finish
          return 1
        }
      }
      $edges finish
    }
  }
  return 0
}

set annotation [capture { report_parasitic_annotation -report_unannotated }]
if { ![regexp {Found (\d+) unannotated drivers} $annotation]
  || ![regexp {Found (\d+) partially unannotated drivers} $annotation] } {
  error "cannot read the parasitic annotation report"
}
set channel [open $::env(FLAT_OUT).annotation w]
puts $channel $annotation
close $channel
set section ""
set unannotated 0
set partial 0
foreach line [split $annotation \n] {
  if { [regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section] } {
    continue
  }
  if { [regexp {^ (\S+)$} $line -> name] } {
    if { $section eq "unannotated" && [has_load $name] } {
      incr unannotated
    } elseif { $section eq "partially unannotated" } {
      incr partial
    }
  }
}
figure unannotated_loaded_drivers $unannotated
figure partially_annotated_drivers $partial

# CONSTRAINTS
# An estimate has no clock tree, so its slack is taken with ideal clocks, as
# the flow reports placement.
set ::clock_tree_built [expr {!$estimate}]
# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read (sign-off's sdc.tcl). In the
# top's own session the lanes and SRAMs are macros and none of their
# registers count; flat, every lane register would come into the mean, which
# lies later there, and every search port path read about 52 ps worse than at
# sign-off for that reason alone (runs/top_rtl25.rst). While the constraints
# are read, the register list therefore leaves out the lanes' registers and
# the SRAMs, so that the ports count from the same reference as at sign-off.
set lane_prefixes {}
foreach lane $lanes {
  lappend lane_prefixes "[get_full_name $lane]/"
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers { args } {
  global lane_prefixes
  set kept {}
  foreach object [::sta::all_registers_flat {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach prefix $lane_prefixes {
      if { [string first $prefix $name] == 0 } {
        set inside 1
        break
      }
    }
    if { $inside } {
      continue
    }
    set instance [expr {[catch {$object instance} cell] ? $object : $cell}]
    if { [string match fakeram* [get_property $instance ref_name]] } {
      continue
    }
    lappend kept $object
  }
  return $kept
}
set sdc_failed [catch {read_sdc constraints/bsm_top.$mode.sdc} message options]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if { $sdc_failed } {
  return -options $options $message
}
if { [array exists ::clock_arrival::chosen] } {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    figure port_reference_$clock $pin
  }
}

# SLACK
set report [open $report_path w]
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if { $worst > 1e20 } {
    error "no $word path is timed in $mode at $corner"
  }
  figure ${word}_ps [ps $worst]
  figure ${word}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
  figure ${word}_failing_endpoints [sta::endpoint_violation_count $side]
  puts $report [capture {
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }]
}
set unconstrained [capture { check_setup -unconstrained_endpoints }]
puts $report $unconstrained
if { ![regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count] } {
  set count 0
}
figure unconstrained_endpoints $count

# CLOCK ARRIVALS
# Clock gates and dividers drive clocks of their own and are not sinks, and
# the SRAMs are macros. Every other register clock pin gives its early and
# late latency of its active edge.
proc active_edge { vertex } {
  set edges [$vertex out_edge_iterator]
  set edge_name ""
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational} } {
      continue
    }
    if { [sta::is_clock [$edge to_pin]] } {
      set edge_name ""
      break
    }
    set edge_name [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $edge_name
}

set sinks {}
if { $mode ne "scan_shift" } {
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # The registers ahead of a generated clock (the cfg_clk divider) are part
  # of the clock source.
  set generators {}
  foreach clock [all_clocks] {
    if { [$clock is_generated] } {
      foreach cell [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells -flat] {
        dict set generators [get_full_name $cell] 1
      }
    }
  }
  figure clock_generator_cells [dict size $generators]

  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if { [string match fakeram* [get_property $instance ref_name]] || [dict exists $generators [get_full_name $instance]] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge_name [active_edge $vertex]
    if { $edge_name eq "" } {
      continue
    }
    foreach side {min max} {
      set paths [$vertex path_iterator $edge_name $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] } {
          continue
        }
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        dict lappend sinks $clock [get_full_name $pin] $side [expr {[$path arrival] - $edge_time}]
      }
      $paths finish
    }
  }
}

# Latest arrival per clock, and the spread of each pin's mean of early and
# late, with the pins that set them.
dict for {clock entries} $sinks {
  set arrivals {}
  foreach {pin side value} $entries {
    dict lappend arrivals $pin $side $value
  }
  set latest -1e9
  set low 1e9
  set high -1e9
  set pins 0
  dict for {pin values} $arrivals {
    set early {}
    set late {}
    foreach {side value} $values {
      lappend [expr {$side eq "min" ? "early" : "late"}] $value
    }
    if { $early eq {} || $late eq {} } {
      continue
    }
    incr pins
    set latest_here [tcl::mathfunc::max {*}$late]
    set mean [expr {([tcl::mathfunc::min {*}$early] + $latest_here) / 2.0}]
    if { $latest_here > $latest } {
      set latest $latest_here
      set latest_pin $pin
    }
    if { $mean < $low } {
      set low $mean
      set low_pin $pin
    }
    if { $mean > $high } {
      set high $mean
      set high_pin $pin
    }
  }
  if { $pins == 0 } {
    continue
  }
  figure clock_${clock}_registers $pins
  figure clock_${clock}_latest_ps [ps $latest]
  figure clock_${clock}_latest_pin $latest_pin
  figure clock_${clock}_earliest_mean_ps [ps $low]
  figure clock_${clock}_earliest_mean_pin $low_pin
  figure clock_${clock}_latest_mean_ps [ps $high]
  figure clock_${clock}_latest_mean_pin $high_pin
}
close $report

# A figures file is complete only once the session ends here.
close $figures
file rename -force $figures_path.part $figures_path
