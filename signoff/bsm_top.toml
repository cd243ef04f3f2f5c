include = "signoff/bsm_top.limits.toml"
design = "design.json"
patience = 4

# CI's early run reads the views of the placed lane (-D lane_views=...), and a
# trial database is judged with -D flow=build/FOLDER.
[vars]
flow = "build/flow"
lane_views = "build/flow/bsm_lane"

[files]
synth = "$flow/bsm_top/1_synth.v"
odb = "$flow/bsm_top/6_final.odb"
gds = "$flow/bsm_top/6_final.gds"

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
lef = "$lane_views/bsm_lane.lef"
gds = "$flow/bsm_lane/6_final.gds"
lib = { slow = "$lane_views/bsm_lane_slow.lib", fast = "$lane_views/bsm_lane_fast.lib", typical = "$lane_views/bsm_lane_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and functional modes hold the scan controls at 0"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock root or enters a lane"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]"]
reason = "every fill is one INCR burst of four 256-bit beats (ARLEN 3, ARSIZE 5) at a 128-byte aligned address"

[[allow]]
what = "constant_output"
names = ["s_axil_rresp", "s_axil_bresp[0]"]
reason = "reads always answer OKAY and writes answer OKAY or SLVERR, so these bits are always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "byte strobes are taken as 4'hF and address bits 1 and 0 are ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
to = ["u_clocking.u_clock_mux.u_sync_hi.sync_stage1", "u_clocking.u_clock_mux.u_sync_lo.sync_stage1"]
gated_by = ["u_clocking.u_clock_mux.u_sync_hi.q", "u_clocking.u_clock_mux.u_sync_lo.q"]
reason = "asynchronous select of the glitch-free mux, into the falling-edge enable synchronizer of each branch"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_clock_mux.u_sync_hi.q", "u_clocking.u_clock_mux.u_sync_lo.q"]
to = ["u_clocking.u_clock_mux.u_sync_hi.sync_stage1", "u_clocking.u_clock_mux.u_sync_lo.sync_stage1"]
gated_by = ["clk_sel"]
reason = "a branch may start only once the other branch's enable has fallen, and clk_sel is the mux select"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_cfg.u_core_rst_cfg_sync.sync_stage1"]
modes = ["func_hi", "func_lo"]
reason = "the cfg domain sees the core reset only through this plain two-flop synchronizer on cfg_clk, whose output gates AWREADY, WREADY and ARREADY and qualifies ctx_ack and core_ready, so every cfg flop takes the core reset on the same edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "fab_rst_n"]
modes = ["func_hi", "func_lo"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain that uses it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "fab_rst_n"]
modes = ["scan_shift"]
reason = "the tester holds every reset inactive while it shifts, and the reset synchronizers are not on the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_core_rst_hold.q", "u_clocking.u_fab_rst_hold.q", "u_fill.u_reset.core_fifo_down", "u_fill.u_reset.fab_fifo_down"]
reason = "reset and down states of the fill FIFO reset unit, each seen on the other clock through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill.u_ar_fifo.read_gray", "u_fill.u_ar_fifo.write_gray", "u_fill.u_r_fifo.read_gray", "u_fill.u_r_fifo.write_gray"]
reason = "Gray-coded FIFO pointers. Synthesis may merge a pointer's top Gray bit with its top binary bit, which has the same next state, and then the binary name crosses; on the netlist of the RTL with the four changes after freeze every pointer crosses under its Gray name, so only those are listed"

[[crossing]]
scheme = "qualified"
from = ["u_fill.u_ar_fifo.g_entry[*].entry_data", "u_fill.u_r_fifo.g_entry[*].entry_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_lane*.scan_in"]
reason = "scan path into a lane's chain, which the lane's first scan flop takes only in shift"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/bsm_top.lef"
built = "build/views/bsm_top.lef"

[[rebuilt]]
committed = "views/bsm_top_*.lib"
built = "build/views/bsm_top_*.lib"

[[rebuilt]]
committed = "views/bsm_top.*.sdc"
built = "build/views/bsm_top.*.sdc"
