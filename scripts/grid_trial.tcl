read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# The kit's values, which the sign-off drop analysis also uses.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# GRID
if { $::env(GRID) ne "base" } {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] { foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin } }
  }
  set band ""
  if { $::env(BAND) eq "obstruct" } {
    set lane_bottom {}
    set bank_top {}
    foreach inst [$block getInsts] {
      switch [[$inst getMaster] getName] {
        bsm_lane { lappend lane_bottom [[$inst getBBox] yMin] }
        fakeram7_256x256 { lappend bank_top [[$inst getBBox] yMax] }
      }
    }
    set core [$block getCoreArea]
    set band [odb::dbObstruction_create $block [$tech findLayer M6] [$core xMin] \
      [tcl::mathfunc::max {*}$bank_top] [$core xMax] [tcl::mathfunc::min {*}$lane_bottom]]
  }
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name top -voltage_domains CORE -pins M9
  add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid top -layer M5 -width $::env(M5_WIDTH) -spacing 0.072 -pitch 10.8 -offset 2.7
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4
  add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
  add_pdn_connect -grid top -layers {M1 M2}
  add_pdn_connect -grid top -layers {M2 M5}
  add_pdn_connect -grid top -layers {M5 M6}
  add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid top -layers {M7 M8}
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
  define_pdn_grid -name lanes -macro -cells bsm_lane -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
  define_pdn_grid -name banks -macro -cells fakeram7_256x256 -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
  add_pdn_connect -grid banks -layers {M4 M5}
  add_pdn_connect -grid banks -layers {M5 M6}
  define_pdn_grid -name small_srams -macro -cells fakeram7_128x64 -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid small_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
  if { $::env(SMALL_M6) } {
    add_pdn_stripe -grid small_srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
    add_pdn_connect -grid small_srams -layers {M6 M7} -cut_pitch {0.34 0.08}
  }
  add_pdn_connect -grid small_srams -layers {M4 M5}
  add_pdn_connect -grid small_srams -layers {M5 M6}
  pdngen
  if { $band ne "" } {
    odb::dbObstruction_destroy $band
  }
}

# POWER
# Each cell's power from the sign-off run's report, with 6 mW more for each
# bank, 2 mW for each small SRAM and each lane's own figure.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set watts [dict create]
set file [open $::env(POWER)]
gets $file
while { [gets $file line] >= 0 } {
  lassign [split $line \t] name cell internal switching leakage total
  switch $cell {
    fakeram7_256x256 { set total [expr {$total + 0.006}] }
    fakeram7_128x64 { set total [expr {$total + 0.002}] }
    bsm_lane { set total $::env(LANE_WATTS) }
  }
  dict set watts $name $total
}
close $file
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $watts $name] } {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  }
}

analyze_power_grid -net VDD -voltage_file $::env(OUT)
