source [file dirname [info script]]/common.tcl

read_db $build/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SIZE
# The core holds the cells at 58% after the scan swap, in the plan's shape of
# about 50 x 115 um. Widths snap to 0.432 um (site and M3/M5 pitches) and
# heights to 0.54 um (two rows).
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization 0.58
set aspect 2.3
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / 0.432) * 0.432}]
set core_height [expr {ceil($core_area / $core_width / 0.54) * 0.54}]
set margin_x 0.864
set margin_y 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "lane size: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ROUTING
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]

# PINS
# Data flows south to north: crossbar beats and the control from the top come
# in on the south edge, pixels leave on the north edge. The clock pin sits at
# the middle of the south edge, under the lane's clock spine. The other pins
# are placed after the coarse placement.
set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.168} -force_to_die_boundary

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/2_2_floorplan.odb
