set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L SL}

# CORNERS
# One corner by default. Repair after the clock tree loads the slow and the
# fast corner together (CORNERS="slow fast"), so that hold is repaired at both.
set corner slow
if { [info exists ::env(VIEW_CORNER)] } {
  set corner $::env(VIEW_CORNER)
}
set corners $corner
if { [info exists ::env(CORNERS)] } {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
}
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
if { [llength $corners] > 1 } {
  define_corners {*}$corners
}

# LIBERTY
# The SRAMs have one view only, which every corner reads.
source $platform/liberty_suppressions.tcl
foreach corner_name $corners {
  set corner_args {}
  if { [llength $corners] > 1 } {
    set corner_args [list -corner $corner_name]
  }
  set tag [dict get {slow SS fast FF typical TT} $corner_name]
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty {*}$corner_args $lib
    }
  }
  if { $level == "bsm_top" } {
    foreach sram {fakeram7_128x64 fakeram7_256x256} {
      read_liberty {*}$corner_args $platform/lib/NLDM/$sram.lib
    }
    read_liberty {*}$corner_args $::env(BUILD_DIR)/bsm_lane/bsm_lane_$corner_name.lib
  }
}

# CELLS
# Scan flops and clock gates are placed by script only, and DFFHQx4 has no
# scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# TEST PINS
# The flow's constraints leave these free, so that shift paths get hold
# repair. Setup is repaired with them held at 0, as in func_hi.
set test_pins [dict get {bsm_lane {scan_en} bsm_top {scan_en scan_mode}} $level]

# ROUTING LAYERS
set max_layer [dict get {bsm_lane M6 bsm_top M7} $level]

# Reads the constraints, the wire model and the routing layers once the design
# is loaded. Clock wires are estimated on M5, whose resistance is well under
# the platform's average for clock nets. A stage may name other constraints
# than the flow's.
proc read_constraints { {sdc ""} } {
  global platform max_layer
  if { $sdc == "" } {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment M2-$max_layer 0.25
}
