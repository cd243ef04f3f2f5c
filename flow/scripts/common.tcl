set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L SL}

# CORNER
set corner slow
if { [info exists ::env(VIEW_CORNER)] } {
  set corner $::env(VIEW_CORNER)
}
set corner_tag [dict get {slow SS fast FF typical TT} $corner]

# LIBERTY
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
if { $level == "bsm_top" } {
  foreach sram {fakeram7_128x64 fakeram7_256x256} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  read_liberty $::env(BUILD_DIR)/bsm_lane/bsm_lane_$corner.lib
}

# CELLS
# Scan flops and clock gates are placed by script only, and DFFHQx4 has no
# scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ROUTING LAYERS
set max_layer [dict get {bsm_lane M6 bsm_top M7} $level]

# Reads the constraints, the wire model and the routing layers once the design
# is loaded. Clock wires are estimated on M5, whose resistance is well under
# the platform's average for clock nets.
proc read_constraints { } {
  global platform max_layer
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment M2-$max_layer 0.25
}
