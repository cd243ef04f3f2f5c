PROJECT_DIR := $(abspath ..)
FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= $(PROJECT_DIR)/build/flow
THREADS     ?= 4
OPENROAD    ?= openroad
KLAYOUT     ?= klayout

export PROJECT_DIR FLOW_HOME BUILD_DIR THREADS

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform sets
# DONT_USE_CELLS with '=', so the list must come from make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A run may point SDC_<level> and MODE_SDC_DIR at constraints of its own.
SDC_bsm_lane ?= $(PROJECT_DIR)/constraints/bsm_lane.flow.sdc
SDC_bsm_top  ?= $(PROJECT_DIR)/constraints/bsm_top.flow.sdc
MODE_SDC_DIR ?= $(PROJECT_DIR)/constraints

LANE := $(BUILD_DIR)/bsm_lane
TOP  := $(BUILD_DIR)/bsm_top

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
	NUM_CORES=$(THREADS) \
	SDC_FILE=$(SDC_$(1)) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v

stage = cd $(PROJECT_DIR) && $(3) LEVEL=$(1) SDC_FILE=$(SDC_$(1)) \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	-log $(BUILD_DIR)/$(1)/$(2)$(4).log $(CURDIR)/scripts/$(2).tcl

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-views lane-timing lane-picture lane-congestion \
	top-synth top-floorplan top-gpl top-place top-timing top-picture top-congestion pictures clean

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_3_pdn.odb
lane-gpl: $(LANE)/3_1_gpl.odb
lane-place: $(LANE)/3_place.odb
lane-views: $(LANE)/bsm_lane.lef $(LANE)/bsm_lane_slow.lib $(LANE)/bsm_lane_fast.lib $(LANE)/bsm_lane_typical.lib
lane-timing: $(LANE)/3_place.func_hi.timing.txt $(LANE)/3_place.func_lo.timing.txt
lane-picture: $(PROJECT_DIR)/doc/images/bsm_lane_placed.png
lane-congestion: $(LANE)/congestion.log

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_3_pdn.odb
top-gpl: $(TOP)/3_1_gpl.odb
top-place: $(TOP)/3_place.odb
top-timing: $(TOP)/3_place.func_hi.timing.txt $(TOP)/3_place.func_lo.timing.txt
top-picture: $(PROJECT_DIR)/doc/images/bsm_top_placed.png
top-congestion: $(TOP)/congestion.log

pictures: lane-picture top-picture

# SYNTHESIS
$(LANE)/1_synth.v: bsm_lane/config.mk $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv) \
		$(PROJECT_DIR)/rtl/lib/bsm_clock_gate.sv $(SDC_bsm_lane)
	mkdir -p $(LANE)
	$(call orfs,bsm_lane)
	cp $(LANE)/orfs/results/asap7/bsm_lane/base/1_2_yosys.v $@

# The top sees the lane as a black box. Yosys writes the lane's default
# parameter onto each instance, which the OpenROAD netlist reader rejects. The
# lane is instantiated without an override, so the value is dropped.
$(TOP)/1_synth.v: bsm_top/config.mk $(wildcard $(PROJECT_DIR)/rtl/*/*.sv) $(SDC_bsm_top)
	mkdir -p $(TOP)
	$(call orfs,bsm_top)
	perl -0pe 's/bsm_lane\s*#\(\s*\.STAGE_ROWS\([^()]*\)\s*\)/bsm_lane/g' \
		$(TOP)/orfs/results/asap7/bsm_top/base/1_2_yosys.v > $@

# STAGES
# Both levels run the same stages, except for floorplan and grid. The top
# needs the lane's abstract and timing views.
$(TOP)/2_1_scan.odb: $(LANE)/bsm_lane.lef
$(TOP)/2_2_floorplan.odb $(TOP)/3_1_gpl.odb $(TOP)/3_2_scan.odb $(TOP)/3_3_resize.odb $(TOP)/3_place.odb: $(LANE)/bsm_lane_slow.lib

define level_stages
$(BUILD_DIR)/$(1)/2_1_scan.odb: $(BUILD_DIR)/$(1)/1_synth.v scripts/scan_swap.tcl scripts/common.tcl
	$$(call stage,$(1),scan_swap)

$(BUILD_DIR)/$(1)/2_2_floorplan.odb: $(BUILD_DIR)/$(1)/2_1_scan.odb scripts/$(2)_floorplan.tcl
	$$(call stage,$(1),$(2)_floorplan)

$(BUILD_DIR)/$(1)/2_3_pdn.odb: $(BUILD_DIR)/$(1)/2_2_floorplan.odb scripts/$(2)_pdn.tcl
	$$(call stage,$(1),$(2)_pdn)

$(BUILD_DIR)/$(1)/3_1_gpl.odb: $(BUILD_DIR)/$(1)/2_3_pdn.odb scripts/global_place.tcl
	$$(call stage,$(1),global_place)

$(BUILD_DIR)/$(1)/3_2_scan.odb: $(BUILD_DIR)/$(1)/3_1_gpl.odb scripts/scan_stitch.tcl
	$$(call stage,$(1),scan_stitch)

$(BUILD_DIR)/$(1)/3_3_resize.odb: $(BUILD_DIR)/$(1)/3_2_scan.odb scripts/resize.tcl
	$$(call stage,$(1),resize)

$(BUILD_DIR)/$(1)/3_place.odb: $(BUILD_DIR)/$(1)/3_3_resize.odb scripts/detail_place.tcl
	$$(call stage,$(1),detail_place)

$(BUILD_DIR)/$(1)/3_place.%.timing.txt: $(BUILD_DIR)/$(1)/3_place.odb scripts/timing.tcl
	$$(call stage,$(1),timing,MODE=$$* MODE_SDC=$(MODE_SDC_DIR)/$(1).$$*.sdc,.$$*)

$(BUILD_DIR)/$(1)/congestion.log: $(BUILD_DIR)/$(1)/3_place.odb scripts/congestion.tcl
	$$(call stage,$(1),congestion)

$(PROJECT_DIR)/doc/images/$(1)_placed.png: $(BUILD_DIR)/$(1)/3_place.odb scripts/picture.tcl scripts/picture.py
	$$(call stage,$(1),picture)
	LEVEL=$(1) $(KLAYOUT) -zz -r scripts/picture.py
endef

$(eval $(call level_stages,bsm_lane,lane))
$(eval $(call level_stages,bsm_top,top))

# LANE VIEWS
# One session per corner, because a view written with several corners loaded
# takes the slow clock-to-output.
$(LANE)/bsm_lane.lef $(LANE)/bsm_lane_slow.lib &: $(LANE)/3_place.odb scripts/lane_views.tcl
	$(call stage,bsm_lane,lane_views,VIEW_CORNER=slow,.slow)

$(LANE)/bsm_lane_fast.lib: $(LANE)/3_place.odb scripts/lane_views.tcl
	$(call stage,bsm_lane,lane_views,VIEW_CORNER=fast,.fast)

$(LANE)/bsm_lane_typical.lib: $(LANE)/3_place.odb scripts/lane_views.tcl
	$(call stage,bsm_lane,lane_views,VIEW_CORNER=typical,.typical)

clean:
	rm -rf $(LANE) $(TOP)
