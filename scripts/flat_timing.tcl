proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc stop { message } {
  puts "flat_timing: $message"
  exit 2
}

proc need_file { path } {
  if { ![file readable $path] } {
    stop "cannot read $path"
  }
  return $path
}

proc read_file { path } {
  set channel [open [need_file $path]]
  set text [read $channel]
  close $channel
  return $text
}

# Runs a tool with a time limit and stops the script if it fails.
proc run { log timeout args } {
  if { [catch {exec timeout $timeout {*}$args >& $log} message options] } {
    set code [lindex [dict get $options -errorcode] end]
    if { $code == 124 } {
      stop "[lindex $args 0] timed out after $timeout s, see $log"
    }
    stop "[lindex $args 0] failed ($message), see $log"
  }
}

set flat [setting FLAT_DIR build/flat]
set estimate [setting FLAT_ESTIMATE 0]
set modes [setting FLAT_MODES "func_hi func_lo scan_shift"]
set corners [setting FLAT_CORNERS "SS FF"]
set timeout [setting FLAT_TIMEOUT 1800]
set threads [setting THREADS 4]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set summary_only [setting FLAT_SUMMARY_ONLY 0]
set targets [setting TARGETS signoff/targets.toml]
set kind [expr {$estimate ? "estimate" : "final"}]
set out $flat/$kind
set ::env(FLOW_HOME) $flow_home

foreach tool {timeout sta openroad} {
  if { [auto_execok $tool] eq "" } {
    stop "$tool is not installed"
  }
}

# LIMITS
source [file join [file dirname [info script]] limits.tcl]
if { [catch {
  set insertion_limit [project_target $targets bsm_top clock_insertion_ps]
  set cfg_limit [project_target $targets bsm_top cfg_insertion_ps]
  set skew_limit [project_target $targets bsm_top clock_skew_ps]
} message] } {
  stop $message
}

# LIBERTY COPIES
# ASAP7's clock gates pass CLK to GCLK only when ENA or SE is 1, so OpenSTA
# passes no edge through a gate whose SE is held at 1 and leaves the lane
# registers unclocked in scan_shift. The run-time copies drop that condition
# from the combinational arcs only.
set liberty $flat/liberty
file mkdir $liberty
foreach corner $corners {
  foreach path [glob $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_${corner}_nldm_*.lib] {
    set copy $liberty/[file tail $path]
    if { [file exists $copy] && [file mtime $copy] >= [file mtime $path] } {
      continue
    }
    set kept {}
    set previous ""
    foreach line [split [read_file $path] \n] {
      if { !([string match {*when : "(ENA) + (!ENA \* SE)";*} $line] && [string match {*timing_type : combinational*} $previous]) } {
        lappend kept $line
      }
      set previous $line
    }
    set channel [open $copy.part w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    file rename -force $copy.part $copy
  }
}
set ::env(FLAT_LIBERTY) $liberty

# INPUTS
file mkdir $out
if { $estimate } {
  foreach level {bsm_top bsm_lane} variable {TOP_PLACED LANE_PLACED} {
    set placed [need_file [setting $variable build/flow/$level/3_place.odb]]
    set level_database($level) $placed
    set stale [expr {![file exists $out/$level.spef] || [file mtime $placed] > [file mtime $out/$level.spef]}]
    if { !$summary_only && $stale } {
      set ::env(PLACED_DB) $placed
      set ::env(FLAT_OUT) $out/$level
      run $out/$level.estimate.log $timeout openroad -no_init -no_splash -threads $threads -exit scripts/flat_estimate.tcl
    }
    set netlist($level) $out/$level.v
    foreach corner $corners {
      set spef($level,$corner) $out/$level.spef
    }
  }
} else {
  foreach level {bsm_top bsm_lane} prefix {TOP LANE} {
    set netlist($level) [need_file [setting ${prefix}_NETLIST build/flow/$level/6_final.v]]
    set level_database($level) [setting ${prefix}_DB build/flow/$level/6_final.odb]
    foreach corner $corners {
      set spef($level,$corner) [need_file [setting ${prefix}_SPEF_$corner build/flow/$level/6_final.$corner.spef]]
    }
  }
}

# SESSIONS
# One corner and one mode per session, one session at a time.
foreach corner $corners {
  foreach mode $modes {
    set name $out/$mode.$corner
    if { !$summary_only } {
      array set ::env [list FLAT_MODE $mode FLAT_CORNER $corner FLAT_OUT $name FLAT_ESTIMATE $estimate \
        TOP_NETLIST $netlist(bsm_top) LANE_NETLIST $netlist(bsm_lane) \
        TOP_SPEF $spef(bsm_top,$corner) LANE_SPEF $spef(bsm_lane,$corner)]
      puts "flat_timing: $mode $corner"
      run $name.log $timeout sta -no_splash -threads $threads -exit scripts/flat_session.tcl
    }
    foreach line [split [string trim [read_file $name.figures]] \n] {
      set figures($mode,$corner,[lindex $line 0]) [lindex $line 1]
    }
  }
}

proc flat_figure { key } {
  global figures
  if { ![info exists figures($key)] } {
    stop "no figure $key in the session output"
  }
  return $figures($key)
}

# LEVEL RUNS
# Each level's own slack comes from its sign-off report, or else from the
# flow's report at the same stage, which holds setup at the slow corner only.
# A report made from another database than the one timed here is stale.
proc level_slack { level word mode corner } {
  global estimate level_database
  set database $level_database($level)
  set report [setting [string toupper [string range $level 4 end]]_REPORT build/signoff/$level/report.json]
  if { [file readable $report] } {
    set text [read_file $report]
    if { ![regexp "\"$database\":\\s*\"(\[0-9a-f\]+)\"" $text -> hash]
      || ![file readable $database] || [lindex [exec sha256sum $database] 0] ne $hash } {
      return stale
    }
    if { [regexp "\"${word}_slack_${mode}_${corner}_ns\":\\s*(\[-0-9.eE+\]+)" $text -> value] } {
      return [format %.1f [expr {1000.0 * $value}]]
    }
    return none
  }
  set flow_report [file rootname $database].$mode.timing.txt
  if { $word ne "setup" || $corner ne "SS" || ![file readable $flow_report] } {
    return none
  }
  if { ![file readable $database] || [file mtime $flow_report] < [file mtime $database] } {
    return stale
  }
  if { [regexp {worst slack (-?[0-9.]+) ps} [read_file $flow_report] -> value] } {
    return $value
  }
  return none
}

# TABLES
set failures 0
set lines {}
proc row { format args } {
  global lines
  lappend lines [format $format {*}$args]
}
proc verdict { pass } {
  global failures
  if { !$pass } {
    incr failures
  }
  return [expr {$pass ? "PASS" : "FAIL"}]
}

set slack_format "%-11s %-6s %-6s %10s %10s %10s %8s %-8s %s"
row "flat timing ($kind): top $netlist(bsm_top), lane $netlist(bsm_lane)"
if { $estimate } {
  row "placement parasitics and ideal clocks for slack, clock figures on nets without a tree"
}
row $slack_format mode corner check flat top lane change limit verdict
foreach corner $corners {
  foreach mode $modes {
    foreach word {setup hold} {
      set value [flat_figure $mode,$corner,${word}_ps]
      set levels {}
      set shown {}
      foreach level {bsm_top bsm_lane} {
        set level_value [level_slack $level $word $mode $corner]
        lappend shown $level_value
        if { [string is double -strict $level_value] } {
          lappend levels $level_value
        }
      }
      set change [expr {[llength $levels] ? [format %+.1f [expr {$value - [tcl::mathfunc::min {*}$levels]}]] : "-"}]
      set pass [expr {$value >= 0.0}]
      # A final run without both levels' figures cannot be compared.
      if { !$estimate && [llength $levels] != 2 } {
        set pass 0
      }
      row $slack_format $mode $corner $word $value {*}$shown $change ">= 0" [verdict $pass]
    }
    set missed [expr {[flat_figure $mode,$corner,unannotated_loaded_drivers] \
      + [flat_figure $mode,$corner,partially_annotated_drivers]}]
    row $slack_format $mode $corner spef $missed "" "" "" "0 nets" [verdict [expr {$missed == 0}]]
  }
}

set clock_format "%-52s %10s %10s %s"
row ""
row $clock_format "clock figure" ps limit verdict
foreach corner $corners {
  foreach mode [lsearch -all -inline -not $modes scan_shift] {
    set source [dict get {func_hi pll_hi_clk func_lo pll_lo_clk} $mode]
    set registers [flat_figure $mode,$corner,clock_core_clk_registers]
    set latest [flat_figure $mode,$corner,clock_core_clk_latest_ps]
    row $clock_format "$mode $corner insertion from $source ($registers regs)" $latest $insertion_limit \
      [verdict [expr {$latest <= $insertion_limit}]]
    row "  latest at %s" [flat_figure $mode,$corner,clock_core_clk_latest_pin]
    set skew [format %.1f [expr {[flat_figure $mode,$corner,clock_core_clk_latest_mean_ps] \
      - [flat_figure $mode,$corner,clock_core_clk_earliest_mean_ps]}]]
    row $clock_format "$mode $corner core register skew" $skew $skew_limit [verdict [expr {$skew <= $skew_limit}]]
    row "  from %s to %s" [flat_figure $mode,$corner,clock_core_clk_earliest_mean_pin] \
      [flat_figure $mode,$corner,clock_core_clk_latest_mean_pin]
    set registers [flat_figure $mode,$corner,clock_cfg_clk_registers]
    set latest [flat_figure $mode,$corner,clock_cfg_clk_latest_ps]
    row $clock_format "$mode $corner cfg_clk insertion ($registers regs)" $latest $cfg_limit \
      [verdict [expr {$latest <= $cfg_limit}]]
  }
}
row ""
row "flat timing ($kind): $failures failed"

set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures == 0 ? 0 : 1}]
