export PLATFORM       = asap7
export DESIGN_NAME    = bsm_lane
export DESIGN_NICKNAME = bsm_lane

# SOURCES
export VERILOG_FILES  = $(PROJECT_DIR)/rtl/lib/bsm_clock_gate.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/bsm_lane.flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT and SLVT enters only through repair.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export ABC_CLOCK_PERIOD_IN_PS = 889
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
# Flat names keep the RTL hierarchy with "/", as the constraints name them.
export SYNTH_HIER_SEPARATOR = /
