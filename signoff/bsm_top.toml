include = "signoff/bsm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/bsm_top/1_synth.v"
odb = "build/flow/bsm_top/6_final.odb"
gds = "build/flow/bsm_top/6_final.gds"

# MODES
[[mode]]
name = "func_hi"
sdc = ["constraints/bsm_top.func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/bsm_top.func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bsm_top.scan_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["model/sram/fakeram7_256x256.sv"]

[[macro]]
name = "bsm_lane"
lef = "build/flow/bsm_lane/bsm_lane.lef"
gds = "build/flow/bsm_lane/6_final.gds"
lib = { slow = "build/flow/bsm_lane/bsm_lane_slow.lib", fast = "build/flow/bsm_lane/bsm_lane_fast.lib", typical = "build/flow/bsm_lane/bsm_lane_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and functional modes hold the scan controls at 0"
