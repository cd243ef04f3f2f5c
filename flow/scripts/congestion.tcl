source [file dirname [info script]]/common.tcl

read_db $build/3_place.odb
read_constraints

# GLOBAL ROUTE
# A trial route of the placed design, for its overflow and congestion map.
# The database is not written.
global_route -allow_congestion -congestion_report_file $build/3_place.congestion.rpt -verbose
