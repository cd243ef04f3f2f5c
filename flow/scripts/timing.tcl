source [file dirname [info script]]/common.tcl

read_db $build/3_place.odb
set mode $::env(MODE)
set ::env(SDC_FILE) $::env(MODE_SDC)
read_constraints
estimate_parasitics -placement
set report $build/3_place.$mode.timing.txt

# SLACK
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

# CELLS
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match TAPCELL* $master] } {
    continue
  }
  incr total
  if { [string match *_ASAP7_75t_SL $master] } {
    incr slvt
  }
}
set summary [format "%s %s: worst slack %.1f ps, tns %.1f ps, %d cells, %.1f%% SLVT" $level $mode \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] $total [expr {100.0 * $slvt / $total}]]
puts $summary
set file [open $report a]
puts $file $summary
close $file
