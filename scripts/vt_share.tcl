set failures 0

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

source [file join [file dirname [info script]] limits.tcl]

# Counts the logic instances of one database and those in SLVT. Taps, fill
# and blocks are left out, and the lane copies are counted.
proc count_cells { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if { [$db getChip] == "NULL" } {
    error "no design in $path"
  }
  set cells 0
  set slvt 0
  set lanes 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if { [$master getName] eq "bsm_lane" } {
      incr lanes
      continue
    }
    if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $slvt $lanes]
}

proc report { name cells slvt limit } {
  global failures
  set share [expr {100.0 * $slvt / $cells}]
  set pass [expr {$share <= $limit}]
  if { !$pass } {
    incr failures
  }
  puts [format "%-30s %8d %8d %7.1f%% %7s%% %s" $name $cells $slvt $share $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

set stage [setting STAGE final]
set database [dict get {place 3_place.odb final 6_final.odb} $stage]
set top_db [setting TOP_DB build/flow/bsm_top/$database]
set lane_db [setting LANE_DB build/flow/bsm_lane/$database]

if { [catch {
  set top_limit [project_target [setting TARGETS signoff/targets.toml] bsm_top slvt_share_pct]
  set lane_limit [project_target [setting TARGETS signoff/targets.toml] bsm_lane slvt_share_pct]
  lassign [count_cells $top_db] top_cells top_slvt lanes
  lassign [count_cells $lane_db] lane_cells lane_slvt
} message] } {
  puts "vt_share: $message"
  exit 2
}
if { $lanes == 0 || $top_cells == 0 || $lane_cells == 0 } {
  puts "vt_share: $top_db holds $lanes lanes and $top_cells cells, $lane_db $lane_cells cells"
  exit 2
}

puts "SLVT share: $top_db, $lane_db"
puts [format "%-30s %8s %8s %8s %8s %s" level cells SLVT share limit verdict]
report bsm_top $top_cells $top_slvt $top_limit
report bsm_lane $lane_cells $lane_slvt $lane_limit
report "bsm_top with $lanes lanes" [expr {$top_cells + $lanes * $lane_cells}] [expr {$top_slvt + $lanes * $lane_slvt}] $top_limit
puts "vt_share: $failures failed"
exit [expr {$failures == 0 ? 0 : 1}]
