include = "signoff/bsm_lane.limits.toml"
design = "designs/bsm_lane.json"

[files]
synth = "build/flow/bsm_lane/1_synth.v"
odb = "build/flow/bsm_lane/6_final.odb"
gds = "build/flow/bsm_lane/6_final.gds"

# MODES
[[mode]]
name = "func_hi"
sdc = ["constraints/bsm_lane.func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/bsm_lane.func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bsm_lane.scan_shift.sdc"]
