include = "signoff/bsm_lane.limits.toml"
design = "designs/bsm_lane.json"

# A trial database is judged with -D flow=build/FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/bsm_lane/1_synth.v"
odb = "$flow/bsm_lane/6_final.odb"
gds = "$flow/bsm_lane/6_final.gds"

# LANE BENCH
# The top's bench reaches a lane only through the top's ports, so this one drives a lane at its own.
[[extra_bench]]
top = "bsm_lane_tb"
files = ["model/bsm_ref_pkg.sv", "tb/bsm_tb_pkg.sv", "tb/bsm_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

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
# PORT BUDGETS, derived from the top's in the lane constraints
[[timing.port]]
name = ["xbar_valid", "xbar_data*", "xbar_last", "xbar_zero", "scan_in*"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["xbar_credit", "lane_idle", "lane_error"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_hi", "func_lo"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 6.1]

[[timing.port]]
name = ["rst_n", "scan_en"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["pix_ready"]
modes = ["func_hi"]
input_ns = [-0.1, 0.4806]

[[timing.port]]
name = ["pix_ready"]
modes = ["func_lo"]
input_ns = [-0.1, 0.6583]

[[timing.port]]
name = ["pix_ready"]
modes = ["scan_shift"]
input_ns = [-0.1, 5.625]

[[timing.port]]
name = ["pix_valid", "pix_data*", "pix_last"]
modes = ["func_hi"]
output_ns = [-0.1, 0.4806]

[[timing.port]]
name = ["pix_valid", "pix_data*", "pix_last"]
modes = ["func_lo"]
output_ns = [-0.1, 0.6583]

[[timing.port]]
name = ["pix_valid", "pix_data*", "pix_last"]
modes = ["scan_shift"]
output_ns = [-0.1, 5.625]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and functional modes hold scan_en at 0"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/bsm_lane.lef"
built = "build/views/bsm_lane.lef"

[[rebuilt]]
committed = "views/bsm_lane_*.lib"
built = "build/views/bsm_lane_*.lib"

[[rebuilt]]
committed = "views/bsm_lane.*.sdc"
built = "build/views/bsm_lane.*.sdc"
