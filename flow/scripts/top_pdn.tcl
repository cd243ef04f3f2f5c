source [file dirname [info script]]/common.tcl

read_db $build/2_2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CROSSBAR BAND
# The crossbar buses run east-west on M4 and M6 between the bank row and the
# lanes, so a temporary M6 obstruction keeps the grid's M6 straps out of that
# band. Cells there reach the grid over the M5 straps.
set lane_bottom {}
set bank_top {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bsm_lane { lappend lane_bottom [[$inst getBBox] yMin] }
    fakeram7_256x256 { lappend bank_top [[$inst getBBox] yMax] }
  }
}
set core [$block getCoreArea]
set band [odb::dbObstruction_create $block [$tech findLayer M6] \
  [$core xMin] [tcl::mathfunc::max {*}$bank_top] [$core xMax] [tcl::mathfunc::min {*}$lane_bottom]]

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps, M7 straps that also land on the
# lanes' M6 supply pins, and an M8/M9 mesh over the whole die for the chip's
# supply. pdngen's own via arrays break the V6 and V8 cut spacing, hence the
# cut pitches.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 43.2 -offset 10.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 43.2 -offset 10.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
define_pdn_grid -name lanes -macro -cells bsm_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The SRAMs' supply pins are M4 rails under the M5 straps.
define_pdn_grid -name srams -macro -cells {fakeram7_256x256 fakeram7_128x64} -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
odb::dbObstruction_destroy $band

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
