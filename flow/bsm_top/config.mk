export PLATFORM       = asap7
export DESIGN_NAME    = bsm_top
export DESIGN_NICKNAME = bsm_top

# SOURCES
# The lane is a hardened block, so its RTL gives only the ports here.
export VERILOG_FILES  = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/bsm_top.flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = bsm_lane
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

# SYNTHESIS
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export ABC_CLOCK_PERIOD_IN_PS = 889
export ADDER_MAP_FILE =
# Keep the RTL's state encoding, and map register arrays to flops before the
# memory passes can widen their words, so that every flop keeps its RTL name.
export SYNTH_ARGS     = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/bsm_top/synth_names.tcl
# Flat names keep the RTL hierarchy with "/", as the constraints name them.
export SYNTH_HIER_SEPARATOR = /
