source [file dirname [info script]]/common.tcl

read_db $build/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snaps a length in um down to a grid.
proc snap { value grid } {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# MACROS
set lanes {}
set bank_names {}
set small_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend bank_names [$inst getName] }
    fakeram7_128x64 { lappend small_srams $inst }
  }
}
for {set engine 0} {$engine < 8} {incr engine} {
  set lane [$block findInst u_lane$engine]
  if { $lane != "NULL" && [[$lane getMaster] getName] == "bsm_lane" } {
    lappend lanes $lane
  }
}
set banks {}
foreach name [lsort -dictionary $bank_names] {
  lappend banks [$block findInst $name]
}
if { [llength $lanes] != 8 || [llength $banks] != 8 || [llength $small_srams] != 2 } {
  error "expected 8 lanes, 8 banks and 2 small SRAMs, found [llength $lanes], [llength $banks], [llength $small_srams]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set sram_master [[lindex $small_srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# SIZE
# Utilization counts cells, taps, lane outlines and SRAMs over the core, 52%
# at the start. Taps are estimated at two end caps and one tap per 50 um of
# row. The outline is about 2:1, long side north, and must hold the lane row
# and the band, bank row and south strip below it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.52
set lane_gap 12.0
set lane_pitch [snap [expr {$lane_width + $lane_gap}] 0.432]
set lane_row_width [expr {7 * $lane_pitch + $lane_width}]
set port_strip 4.32
set band_height 35.0
set south_height 30.0
set margin 2.16
set tap_area [expr {0.108 * 0.27}]
set core_width 0
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {$core_width > 0 ? $core_width / 2 / 0.27 : 0}]
  set taps [expr {$rows * (2 + $core_width / 50.0) * $tap_area}]
  set core_area [expr {($cell_area + $macro_area + $taps) / $utilization}]
  set core_width [expr {max(sqrt(2 * $core_area), $lane_row_width + 20)}]
}
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {max($core_area / $core_width, $port_strip + $lane_height + $band_height + $bank_height + $south_height)}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "top size: cells %.1f um2, macros %.1f um2, taps about %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $taps $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
read_constraints
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]

# LANES
# One row along the north edge, engine order west to east, R0. X snaps to
# 0.432 um so that the lane's M5 pins sit on the top's tracks. A strip of rows
# above the lanes holds the port buffers of the search ports.
set core_top [expr {$margin + $core_height}]
set centre [expr {$die_width / 2}]
set lane_x0 [snap [expr {$centre - $lane_row_width / 2}] 0.432]
set lane_y [snap [expr {$core_top - $port_strip - $lane_height}] 0.54]
for {set engine 0} {$engine < 8} {incr engine} {
  set x [expr {$lane_x0 + $engine * $lane_pitch}]
  place_macro -macro_name u_lane$engine -location [list $x $lane_y] -orientation R0 -exact
}

# BANK ROW
# Four mirrored pairs, two each side of the centre. In a pair the west bank is
# mirrored (MY) and the east bank is not (R0), so both pin edges face the
# 20 um logic channel between them. The tag and context SRAMs sit at the
# centre of the row, also facing each other, with the scheduler around them.
set bank_channel 20.0
set pair_width [expr {2 * $bank_width + $bank_channel}]
set centre_width [expr {2 * $sram_width + $bank_channel + 40.0}]
set gap [expr {($core_width - 4 * $pair_width - $centre_width) / 4}]
set bank_y [snap [expr {$lane_y - $band_height - $bank_height}] 0.432]
set pair_x [list \
  [expr {$margin + $gap}] \
  [expr {$margin + 2 * $gap + $pair_width}] \
  [expr {$centre + $centre_width / 2}] \
  [expr {$centre + $centre_width / 2 + $gap + $pair_width}]]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [snap [lindex $pair_x $pair] 0.432]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] \
    -location [list $x $bank_y] -orientation MY
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$x + $bank_width + $bank_channel}] $bank_y] -orientation R0
}
set sram_y [snap [expr {$bank_y + ($bank_height - $sram_height) / 2}] 0.432]
foreach inst $small_srams {
  if { [string match *context* [$inst getName]] } {
    set x [snap [expr {$centre - $bank_channel / 2 - $sram_width}] 0.432]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY
  } else {
    set x [snap [expr {$centre + $bank_channel / 2}] 0.432]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0
  }
}

# HALOS
# A 2 um keep-out around every macro, which also cuts the rows there.
set halo [expr {round(2.0 * $dbu)}]
foreach inst [concat $lanes $banks $small_srams] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# PINS
# Engine e's pixel pins sit straight above lane e's own pixel pins on M5, its
# request pins elsewhere along lane e's span, on M7 over the lane. AXI4 is on
# the south edge, the rest on the west edge with the two PLL pins side by side
# at its centre. West pins stay below the lane row, so that their wires and
# repair buffers do not land over the lanes.
for {set engine 0} {$engine < 8} {incr engine} {
  set lane [lindex $lanes $engine]
  set lane_left [lindex [$lane getLocation] 0]
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![string match pix_* $pin] || $pin == "pix_valid" } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name srch${engine}_$pin -layer M5 -location [list $x $die_height] \
      -pin_size {0.024 0.168} -force_to_die_boundary
  }
  set left [expr {$lane_left / double($dbu)}]
  set_io_pin_constraint -region top:$left-[expr {$left + $lane_width}] \
    -pin_names [get_ports "srch${engine}_req_* srch${engine}_pix_valid"]
}
set axi_width 240.0
set_io_pin_constraint -region bottom:[expr {$centre - $axi_width / 2}]-[expr {$centre + $axi_width / 2}] \
  -pin_names [get_ports m_axi_*]
set die_middle [expr {$die_height / 2}]
place_pin -pin_name pll_hi_clk -layer M6 -location [list 0 [expr {$die_middle + 0.128}]] \
  -pin_size {0.168 0.032} -force_to_die_boundary
place_pin -pin_name pll_lo_clk -layer M6 -location [list 0 [expr {$die_middle - 0.128}]] \
  -pin_size {0.168 0.032} -force_to_die_boundary
set west_top [expr {$lane_y - 2.0}]
set_io_pin_constraint -region left:$margin-$west_top -pin_names [get_ports {s_axil_* fab_clk scan_clk core_clk_out
  cfg_clk_out *_rst_n clk_sel clk_sel_ack scan_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers {M4 M6} -ver_layers M7 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $build/2_2_floorplan.odb
