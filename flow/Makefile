PROJECT_DIR := $(abspath ..)
FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= $(PROJECT_DIR)/build/flow
THREADS     ?= 8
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
LANE_ABSTRACT := $(LANE)/bsm_lane.lef $(LANE)/bsm_lane_slow.lib $(LANE)/bsm_lane_fast.lib $(LANE)/bsm_lane_typical.lib
LANE_VIEWS := $(LANE_ABSTRACT) $(LANE)/bsm_lane_clock_slow.txt
MODES := func_hi func_lo scan_shift

# The top's clock tree stage: top_tree (the routed top's of fe49345) or top_taps (a
# scripted trunk with matched taps and local trees, under evaluation).
TOP_TREE ?= top_tree

# The lane's clock tree stage: lane_leaves (leaf buffers under the gates,
# runs/lane_clock_tree_study.rst and runs/lane_leaves_adopted.rst) or cts
# (the TritonCTS tree of the lanes signed off before).
LANE_TREE ?= lane_leaves

# The lane's final stage reads its routed database, or with LANE_ECO=hold
# the hold ECO made on it (runs/lane_hold_eco.rst).
LANE_ECO ?= hold
routed_bsm_lane := $(if $(filter hold,$(LANE_ECO)),5_3_eco,5_2_route)
# The top's final stage reads its routed database, or with TOP_ECO=hold the
# hold ECO made on it (flow/scripts/top_eco.tcl), with TOP_ECO=hold2 the
# second ECO round made on that (flow/scripts/top_eco2.tcl), with
# TOP_ECO=hold3 the third round made on the second's (flow/scripts/top_eco3.tcl)
# and a threshold voltage touch-up on that, which changes no wire
# (flow/scripts/top_vt_touch.tcl), or with TOP_ECO=hold4, the default, the
# fourth round made on the touched-up third (flow/scripts/top_eco4.tcl with
# flow/scripts/clock_eco4.tcl) and a threshold voltage touch-up on that
# (flow/scripts/top_vt_touch4.tcl). The fourth round is the default because the
# README's top figures come from its database (runs/top_rtl25_eco4.rst).
TOP_ECO ?= hold4
routed_bsm_top := $(if $(filter hold4,$(TOP_ECO)),5_8_vt,$(if $(filter hold3,$(TOP_ECO)),5_6_vt,$(if $(filter hold2,$(TOP_ECO)),5_4_eco,$(if $(filter hold,$(TOP_ECO)),5_3_eco,5_2_route))))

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

# STAMPS
# A stage reruns when the content of its inputs changes, whatever their dates.
# Its stamp holds the thread count and a checksum of each input, and is
# written again only when that list differs, so the stage's result stays
# newer than its stamp until then.
FORCE:

# A missing stamp must rebuild its stage, even one made by a pattern rule.
.NOTINTERMEDIATE:

stamp = mkdir -p $(@D) && \
	{ echo "threads $(THREADS)"; sha256sum $(filter-out FORCE,$^) | \
	  sed -e 's|$(BUILD_DIR)/|build/|' -e 's|$(PROJECT_DIR)/||'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-grt lane-route lane-eco lane-final lane-gds lane-views \
	lane-placed-views lane-timing lane-final-timing lane-picture lane-routed-picture lane-congestion \
	top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-eco top-eco2 top-eco3 top-vt-touch top-eco4 top-vt-touch4 top-final top-gds \
	top-timing top-tree-segments top-final-segments top-final-timing top-picture top-routed-picture top-congestion pictures clean

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_3_pdn.odb
lane-gpl: $(LANE)/3_1_gpl.odb
lane-place: $(LANE)/3_place.odb
lane-cts: $(LANE)/4_cts.odb
lane-grt: $(LANE)/5_1_grt.odb
lane-route: $(LANE)/5_2_route.odb
lane-eco: $(LANE)/5_3_eco.odb
top-eco: $(TOP)/5_3_eco.odb
top-eco2: $(TOP)/5_4_eco.odb
top-eco3: $(TOP)/5_5_eco.odb
top-vt-touch: $(TOP)/5_6_vt.odb
top-eco4: $(TOP)/5_7_eco.odb
top-vt-touch4: $(TOP)/5_8_vt.odb
lane-final: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds
lane-views: $(LANE_VIEWS)
lane-placed-views: $(foreach view,bsm_lane.lef bsm_lane_slow.lib bsm_lane_fast.lib bsm_lane_typical.lib,$(LANE)/placed_views/$(view))
lane-timing: $(LANE)/3_place.func_hi.timing.txt $(LANE)/3_place.func_lo.timing.txt
lane-final-timing: $(foreach mode,$(MODES),$(LANE)/6_final.$(mode).slow.timing.txt $(LANE)/6_final.$(mode).fast.timing.txt)
lane-picture: $(PROJECT_DIR)/doc/images/bsm_lane_placed.png
lane-routed-picture: $(PROJECT_DIR)/doc/images/bsm_lane_routed.png
lane-congestion: $(LANE)/congestion.log

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_3_pdn.odb
top-gpl: $(TOP)/3_1_gpl.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top-timing: $(TOP)/3_place.func_hi.timing.txt $(TOP)/3_place.func_lo.timing.txt
top-tree-segments: $(TOP)/4_1_tree.func_hi.segments.txt $(TOP)/4_1_tree.func_lo.segments.txt
top-final-segments: $(TOP)/6_final.func_hi.segments.txt $(TOP)/6_final.func_lo.segments.txt
top-final-timing: $(foreach mode,$(MODES),$(TOP)/6_final.$(mode).slow.timing.txt $(TOP)/6_final.$(mode).fast.timing.txt)
top-picture: $(PROJECT_DIR)/doc/images/bsm_top_placed.png
top-routed-picture: $(PROJECT_DIR)/doc/images/bsm_top_routed.png
top-congestion: $(TOP)/congestion.log

pictures: lane-picture top-picture

# SYNTHESIS
$(LANE)/1_synth.inputs: bsm_lane/config.mk $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv) \
		$(PROJECT_DIR)/rtl/lib/bsm_clock_gate.sv $(SDC_bsm_lane) FORCE
	$(stamp)

# ORFS judges its own results by date, which a changed setting or hook does not
# move, so its folder is cleared whenever a stamp asks for synthesis.
$(LANE)/1_synth.v: $(LANE)/1_synth.inputs
	rm -rf $(LANE)/orfs
	$(call orfs,bsm_lane)
	cp $(LANE)/orfs/results/asap7/bsm_lane/base/1_2_yosys.v $@

$(TOP)/1_synth.inputs: bsm_top/config.mk bsm_top/synth_names.tcl $(wildcard $(PROJECT_DIR)/rtl/*/*.sv) $(SDC_bsm_top) FORCE
	$(stamp)

# The top sees the lane as a black box. Yosys writes the lane's default
# parameter onto each instance, which the OpenROAD netlist reader rejects. The
# lane is instantiated without an override, so the value is dropped.
$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	rm -rf $(TOP)/orfs
	$(call orfs,bsm_top)
	perl -0pe 's/bsm_lane\s*#\(\s*\.STAGE_ROWS\([^()]*\)\s*\)/bsm_lane/g' \
		$(TOP)/orfs/results/asap7/bsm_top/base/1_2_yosys.v > $@

# STAGES
# Every stage reads common.tcl and the level's flow constraints. The top's
# stages also read the routed lane's abstract and timing views; from the tree
# stage on they read the lane's mean clock arrival as well, which the
# floorplan and placement stages do not open, so a change to it alone reruns
# the top from its tree. The top's flow
# constraints are the two files that it reads, so that an edit to a mode's
# file reruns only that mode's reports.
# stage_rule: level, result, script, inputs, settings, log suffix
flow_sdc_bsm_lane := $(wildcard $(PROJECT_DIR)/constraints/bsm_lane.*.sdc)
flow_sdc_bsm_top := $(PROJECT_DIR)/constraints/bsm_top.flow.sdc $(PROJECT_DIR)/constraints/bsm_top.common.sdc
mode_sdc = $(filter-out $(flow_sdc_$(1)),$(wildcard $(PROJECT_DIR)/constraints/$(1).*.sdc))

define stage_rule
$(BUILD_DIR)/$(1)/$(basename $(2)).inputs: $(4) scripts/$(3).tcl scripts/common.tcl \
		$(flow_sdc_$(1)) $(if $(filter bsm_top,$(1)),$(if $(filter 2_% 3_%,$(2)),$(LANE_ABSTRACT),$(LANE_VIEWS))) FORCE
	$$(stamp)

$(BUILD_DIR)/$(1)/$(2): $(BUILD_DIR)/$(1)/$(basename $(2)).inputs
	$$(call stage,$(1),$(3),$(5),$(6))

endef

# CORNERS="slow fast" loads both corners, so that hold is repaired at each.
# The lane's only clock is a primary clock at its port.
define lane_clock_stages
$(call stage_rule,bsm_lane,4_cts.odb,$(LANE_TREE),$(LANE)/3_place.odb,CORNERS="slow fast")
$(call stage_rule,bsm_lane,5_1_grt.odb,global_route,$(LANE)/4_cts.odb,CORNERS="slow fast")
endef

# The top's core_clk and cfg_clk are generated clocks, whose source latencies
# OpenSTA mixes between corners loaded in one session. The top's tree, its
# setup repair and the setup half of its global route therefore load the slow
# corner alone. Hold repair loads both, after the tree and after global
# route, so that it sees the fast corner and cannot break setup at the slow.
define top_clock_stages
$(call stage_rule,bsm_top,4_1_tree.odb,$(TOP_TREE),$(TOP)/3_place.odb $(if $(filter top_taps,$(TOP_TREE)),scripts/clock_procs.tcl),CORNERS=slow)
$(call stage_rule,bsm_top,4_2_setup.odb,top_repair,$(TOP)/4_1_tree.odb,CORNERS=slow REPAIR=setup,.setup)
$(call stage_rule,bsm_top,4_cts.odb,top_repair,$(TOP)/4_2_setup.odb,CORNERS="slow fast" REPAIR=hold,.hold)
$(call stage_rule,bsm_top,5_0_grt.odb,top_global_route,$(TOP)/4_cts.odb,CORNERS=slow STEP=setup,.setup)
$(call stage_rule,bsm_top,5_1_grt.odb,top_global_route,$(TOP)/5_0_grt.odb,CORNERS="slow fast" STEP=hold,.hold)
endef

define level_stages
$(call stage_rule,$(1),2_1_scan.odb,scan_swap,$(BUILD_DIR)/$(1)/1_synth.v)
$(call stage_rule,$(1),2_2_floorplan.odb,$(2)_floorplan,$(BUILD_DIR)/$(1)/2_1_scan.odb)
$(call stage_rule,$(1),2_3_pdn.odb,$(2)_pdn,$(BUILD_DIR)/$(1)/2_2_floorplan.odb)
$(call stage_rule,$(1),3_1_gpl.odb,global_place,$(BUILD_DIR)/$(1)/2_3_pdn.odb)
$(call stage_rule,$(1),3_2_scan.odb,scan_stitch,$(BUILD_DIR)/$(1)/3_1_gpl.odb)
$(call stage_rule,$(1),3_3_resize.odb,resize,$(BUILD_DIR)/$(1)/3_2_scan.odb)
$(call stage_rule,$(1),3_place.odb,detail_place,$(BUILD_DIR)/$(1)/3_3_resize.odb)
$(if $(filter bsm_top,$(1)),$(top_clock_stages),$(lane_clock_stages))
$(call stage_rule,$(1),5_2_route.odb,detail_route,$(BUILD_DIR)/$(1)/5_1_grt.odb)
$(call stage_rule,$(1),6_final.odb,final,$(BUILD_DIR)/$(1)/$(routed_$(1)).odb,ROUTED=$(routed_$(1)))

$(BUILD_DIR)/$(1)/6_final.def $(BUILD_DIR)/$(1)/6_final.v $(BUILD_DIR)/$(1)/6_final.spef: $(BUILD_DIR)/$(1)/6_final.odb

$(BUILD_DIR)/$(1)/6_final.gds.inputs: $(BUILD_DIR)/$(1)/6_final.def scripts/stream.py \
		$(if $(filter bsm_top,$(1)),$(LANE)/bsm_lane.lef $(LANE)/6_final.gds) FORCE
	$$(stamp)

$(BUILD_DIR)/$(1)/6_final.gds: $(BUILD_DIR)/$(1)/6_final.gds.inputs
	cd $(PROJECT_DIR) && LEVEL=$(1) $(KLAYOUT) -zz -r $(CURDIR)/scripts/stream.py > $(BUILD_DIR)/$(1)/stream.log 2>&1 \
		|| { tail $(BUILD_DIR)/$(1)/stream.log; exit 1; }

$(call stage_rule,$(1),3_place.%.timing.txt,timing,$(BUILD_DIR)/$(1)/3_place.odb $(call mode_sdc,$(1)),MODE=$$* MODE_SDC=$(MODE_SDC_DIR)/$(1).$$*.sdc,.$$*)
$(call stage_rule,$(1),6_final.%.slow.timing.txt,timing,$(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.spef $(call mode_sdc,$(1)),STAGE=6_final VIEW_CORNER=slow MODE=$$* MODE_SDC=$(MODE_SDC_DIR)/$(1).$$*.sdc,.6_final.$$*.slow)
$(call stage_rule,$(1),6_final.%.fast.timing.txt,timing,$(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.spef $(call mode_sdc,$(1)),STAGE=6_final VIEW_CORNER=fast MODE=$$* MODE_SDC=$(MODE_SDC_DIR)/$(1).$$*.sdc,.6_final.$$*.fast)
$(call stage_rule,$(1),congestion.log,congestion,$(BUILD_DIR)/$(1)/3_place.odb)
$(call stage_rule,$(1),4_1_tree.%.segments.txt,clock_segments,$(BUILD_DIR)/$(1)/4_1_tree.odb scripts/clock_procs.tcl $(call mode_sdc,$(1)),STAGE=4_1_tree MODE=$$* MODE_SDC=$(MODE_SDC_DIR)/$(1).$$*.sdc,.4_1_tree.$$*)
$(call stage_rule,$(1),6_final.%.segments.txt,clock_segments,$(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.spef scripts/clock_procs.tcl $(call mode_sdc,$(1)),STAGE=6_final MODE=$$* MODE_SDC=$(MODE_SDC_DIR)/$(1).$$*.sdc,.6_final.$$*)

$(PROJECT_DIR)/doc/images/$(1)_placed.png: $(BUILD_DIR)/$(1)/3_place.odb scripts/picture.tcl scripts/picture.py
	$$(call stage,$(1),picture,STAGE=3_place)
	LEVEL=$(1) STAGE=3_place $(KLAYOUT) -zz -r scripts/picture.py

$(PROJECT_DIR)/doc/images/$(1)_routed.png: $(BUILD_DIR)/$(1)/6_final.gds scripts/picture.py
	LEVEL=$(1) STAGE=6_final $(KLAYOUT) -zz -r scripts/picture.py
endef

$(eval $(call level_stages,bsm_lane,lane))
$(eval $(call level_stages,bsm_top,top))

# LANE HOLD ECO
# Extraction runs in a session of its own, because the router stops on
# untouched nets when the edit session extracts. func_lo and scan_shift are
# read at the fast corner in sessions of their own, and the edit session in
# func_hi aims higher where they read worse.
$(LANE)/5_3_eco.inputs: $(LANE)/5_2_route.odb scripts/hold_eco.tcl scripts/via_repair.tcl scripts/common.tcl bsm_lane/eco_reroute_pins.txt \
		$(flow_sdc_bsm_lane) FORCE
	$(stamp)

$(LANE)/5_3_eco.odb: $(LANE)/5_3_eco.inputs
	$(call stage,bsm_lane,hold_eco,CORNERS="slow fast" ECO_STEP=extract MODE_SDC=$(MODE_SDC_DIR)/bsm_lane.func_hi.sdc,.extract)
	$(foreach mode,func_lo scan_shift,$(call stage,bsm_lane,hold_eco,CORNERS=fast ECO_STEP=modes \
		MODE_SDC=$(MODE_SDC_DIR)/bsm_lane.$(mode).sdc ECO_MODE_LIST=$(LANE)/5_3_eco.$(mode).hold.txt,.$(mode)) &&) true
	$(call stage,bsm_lane,hold_eco,CORNERS="slow fast" MODE_SDC=$(MODE_SDC_DIR)/bsm_lane.func_hi.sdc \
		ECO_MODE_LISTS="$(LANE)/5_3_eco.func_lo.hold.txt $(LANE)/5_3_eco.scan_shift.hold.txt" \
		ECO_REROUTE_FILE=$(CURDIR)/bsm_lane/eco_reroute_pins.txt)

# TOP HOLD ECO
# As the lane's, with the slow corner measured in a session of its own.
$(TOP)/5_3_eco.inputs: $(TOP)/5_2_route.odb scripts/top_eco.tcl scripts/via_repair.tcl scripts/common.tcl bsm_top/eco_reroute_pins.txt \
		$(flow_sdc_bsm_top) $(MODE_SDC_DIR)/bsm_top.func_hi.sdc $(LANE_VIEWS) FORCE
	$(stamp)

$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.inputs
	$(call stage,bsm_top,top_eco,CORNERS=slow ECO_STEP=extract MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.extract)
	$(call stage,bsm_top,top_eco,CORNERS=slow ECO_STEP=measure MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.measure)
	$(call stage,bsm_top,top_eco,CORNERS=fast ECO_STEP=edit MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc \
		ECO_REROUTE_FILE=$(CURDIR)/bsm_top/eco_reroute_pins.txt)

# TOP SECOND ECO ROUND
# The same three sessions on the first round's routed database.
$(TOP)/5_4_eco.inputs: $(TOP)/5_3_eco.odb scripts/top_eco2.tcl scripts/via_repair.tcl scripts/common.tcl bsm_top/eco2_reroute_pins.txt \
		$(flow_sdc_bsm_top) $(MODE_SDC_DIR)/bsm_top.func_hi.sdc $(LANE_VIEWS) FORCE
	$(stamp)

$(TOP)/5_4_eco.odb: $(TOP)/5_4_eco.inputs
	$(call stage,bsm_top,top_eco2,CORNERS=slow ECO_STEP=extract MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.extract)
	$(call stage,bsm_top,top_eco2,CORNERS=slow ECO_STEP=measure MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.measure)
	$(call stage,bsm_top,top_eco2,CORNERS=fast ECO_STEP=edit MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc \
		ECO_REROUTE_FILE=$(CURDIR)/bsm_top/eco2_reroute_pins.txt)

# TOP THIRD ECO ROUND
# The same three sessions on the second round's routed database.
$(TOP)/5_5_eco.inputs: $(TOP)/5_4_eco.odb scripts/top_eco3.tcl scripts/via_repair.tcl scripts/common.tcl bsm_top/eco3_reroute_pins.txt \
		$(flow_sdc_bsm_top) $(MODE_SDC_DIR)/bsm_top.func_hi.sdc $(LANE_VIEWS) FORCE
	$(stamp)

$(TOP)/5_5_eco.odb: $(TOP)/5_5_eco.inputs
	$(call stage,bsm_top,top_eco3,CORNERS=slow ECO_STEP=extract MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.extract)
	$(call stage,bsm_top,top_eco3,CORNERS=slow ECO_STEP=measure MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.measure)
	$(call stage,bsm_top,top_eco3,CORNERS=fast ECO_STEP=edit MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc \
		ECO_REROUTE_FILE=$(CURDIR)/bsm_top/eco3_reroute_pins.txt)

# TOP THRESHOLD VOLTAGE TOUCH-UP
# Extraction, a measuring session at SS and an editing session at FF on the
# third round's routed database; no wire changes.
$(TOP)/5_6_vt.inputs: $(TOP)/5_5_eco.odb scripts/top_vt_touch.tcl scripts/common.tcl \
		$(flow_sdc_bsm_top) $(MODE_SDC_DIR)/bsm_top.func_hi.sdc $(LANE_VIEWS) FORCE
	$(stamp)

$(TOP)/5_6_vt.odb: $(TOP)/5_6_vt.inputs
	$(call stage,bsm_top,top_vt_touch,CORNERS=slow ECO_STEP=extract MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.extract)
	$(call stage,bsm_top,top_vt_touch,CORNERS=slow ECO_STEP=measure MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.measure)
	$(call stage,bsm_top,top_vt_touch,CORNERS=fast ECO_STEP=edit MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc)

# TOP FOURTH ECO ROUND
# The same three sessions on the third round's database after its touch-up.
$(TOP)/5_7_eco.inputs: $(TOP)/5_6_vt.odb scripts/top_eco4.tcl scripts/clock_eco4.tcl scripts/via_repair.tcl \
		scripts/common.tcl $(flow_sdc_bsm_top) $(MODE_SDC_DIR)/bsm_top.func_hi.sdc $(LANE_VIEWS) FORCE
	$(stamp)

$(TOP)/5_7_eco.odb: $(TOP)/5_7_eco.inputs
	$(call stage,bsm_top,top_eco4,CORNERS=slow ECO_STEP=extract MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.extract)
	$(call stage,bsm_top,top_eco4,CORNERS=slow ECO_STEP=measure MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.measure)
	$(call stage,bsm_top,top_eco4,CORNERS=fast ECO_STEP=edit MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc)

# TOP THRESHOLD VOLTAGE TOUCH-UP AFTER THE FOURTH ROUND
# Extraction, a measuring session at SS and an editing session at FF on the
# fourth round's routed database; no wire changes.
$(TOP)/5_8_vt.inputs: $(TOP)/5_7_eco.odb scripts/top_vt_touch4.tcl scripts/common.tcl \
		$(flow_sdc_bsm_top) $(MODE_SDC_DIR)/bsm_top.func_hi.sdc $(LANE_VIEWS) FORCE
	$(stamp)

$(TOP)/5_8_vt.odb: $(TOP)/5_8_vt.inputs
	$(call stage,bsm_top,top_vt_touch4,CORNERS=slow ECO_STEP=extract MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.extract)
	$(call stage,bsm_top,top_vt_touch4,CORNERS=slow ECO_STEP=measure MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc,.measure)
	$(call stage,bsm_top,top_vt_touch4,CORNERS=fast ECO_STEP=edit MODE_SDC=$(MODE_SDC_DIR)/bsm_top.func_hi.sdc)

# LANE VIEWS
# From the routed lane, one session per corner, because a view written with
# several corners loaded takes the slow clock-to-output. The slow session also
# writes the lane's mean clock arrival, which the top's tree is balanced to.
$(LANE)/bsm_lane_views.inputs: $(LANE)/6_final.odb $(LANE)/6_final.spef scripts/lane_views.tcl scripts/common.tcl \
		$(wildcard $(PROJECT_DIR)/constraints/bsm_lane.*.sdc) FORCE
	$(stamp)

$(LANE)/bsm_lane.lef $(LANE)/bsm_lane_slow.lib $(LANE)/bsm_lane_clock_slow.txt &: $(LANE)/bsm_lane_views.inputs
	$(call stage,bsm_lane,lane_views,VIEW_CORNER=slow,.slow)

$(LANE)/bsm_lane_fast.lib: $(LANE)/bsm_lane_views.inputs
	$(call stage,bsm_lane,lane_views,VIEW_CORNER=fast,.fast)

$(LANE)/bsm_lane_typical.lib: $(LANE)/bsm_lane_views.inputs
	$(call stage,bsm_lane,lane_views,VIEW_CORNER=typical,.typical)

# PLACED LANE VIEWS
# Ideal clocks and placement parasitics, for checks that must not wait for the
# lane's routing. The top's own stages never read these.
$(LANE)/placed_views.inputs: $(LANE)/3_place.odb scripts/lane_views.tcl scripts/common.tcl \
		$(wildcard $(PROJECT_DIR)/constraints/bsm_lane.*.sdc) FORCE
	$(stamp)

$(LANE)/placed_views/bsm_lane.lef $(LANE)/placed_views/bsm_lane_slow.lib &: $(LANE)/placed_views.inputs
	$(call stage,bsm_lane,lane_views,STAGE=3_place VIEW_CORNER=slow,.placed.slow)

$(LANE)/placed_views/bsm_lane_%.lib: $(LANE)/placed_views.inputs
	$(call stage,bsm_lane,lane_views,STAGE=3_place VIEW_CORNER=$*,.placed.$*)

clean:
	rm -rf $(LANE) $(TOP)
