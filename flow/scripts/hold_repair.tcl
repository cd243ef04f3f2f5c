source [file dirname [info script]]/common.tcl

read_db $build/5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

# PARASITICS
# Hold is read on the routed wires at both corners. ASAP7 has one set of
# extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner_name $corners {
  read_spef -corner $corner_name $build/5_2_route.spef
}
report_worst_slack -min

# REPAIR
# Global-route parasitics read hold a few ps better than the extracted
# wires, so the routed design gets one more hold repair. Fill comes out for
# it and goes back before the changed nets are routed again. An 8 ps margin
# took 1,589 buffers on the lane and still missed, mostly on scan links.
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 4 -max_buffer_percent 10
set_dont_use [get_lib_cells */HB*]
detailed_placement

# Nets of new and moved cells lose their wires, so that they are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $locations $name] && [dict get $locations $name] == [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold repair: [dict size $changed] nets to route again"
global_route -end_incremental

# FILL AND ROUTE
set fill_cells {}
foreach vt $vt_tags {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/5_3_hold.drc.rpt -verbose 1
if { ![design_is_routed] } {
  error "$level has unrouted nets"
}

write_db $build/5_3_hold.odb
