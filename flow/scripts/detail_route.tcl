source [file dirname [info script]]/common.tcl

read_db $build/5_1_grt.odb
set block [ord::get_db_block]

# FILL
# Filler and decap cells go in ahead of detailed routing, so that the router
# sees the decap cells' metal. Decaps placed after routing can break spacing
# to the wires.
set fill_cells {}
foreach vt $vt_tags {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
detailed_route -output_drc $build/5_2_route.drc.rpt -output_maze $build/5_2_route.maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas
if { ![design_is_routed] } {
  error "$level has unrouted nets"
}

write_db $build/5_2_route.odb
