set placed $::env(PLACED_DB)
set out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBERTY
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach sram {fakeram7_128x64 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# PLACEMENT PARASITICS
# The same wire model as the flow's placement timing, clock nets on M5.
read_db $placed
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out.spef
write_verilog $out.v
