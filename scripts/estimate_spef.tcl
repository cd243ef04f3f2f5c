# Usage: DB=path.odb SPEF=path.spef openroad -no_init -no_splash -exit scripts/estimate_spef.tcl

if { ![info exists ::env(DB)] || ![info exists ::env(SPEF)] } {
  puts stderr "estimate_spef: DB and SPEF must be set"
  exit 2
}
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib*]] {
  read_liberty $library
}
if { [catch { read_db $::env(DB) } message] } {
  puts stderr "estimate_spef: cannot read $::env(DB): $message"
  exit 2
}

# Wires from the placement, with clock nets on M5 as in the flow
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF)
