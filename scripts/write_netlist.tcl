# Usage: DB=path.odb NETLIST=path.v openroad -no_init -no_splash -exit scripts/write_netlist.tcl

if { ![info exists ::env(DB)] || ![info exists ::env(NETLIST)] } {
  puts stderr "write_netlist: DB and NETLIST must be set"
  exit 2
}
if { [catch { read_db $::env(DB) } message] } {
  puts stderr "write_netlist: cannot read $::env(DB): $message"
  exit 2
}

# Taps, fill and decaps have no function and no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* FILLERxp5* DECAP*} $::env(NETLIST)
