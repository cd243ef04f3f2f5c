# Ormara-BSM top-level targets

SIGNOFF ?= signoff
JOBS ?= 8
THREADS ?= 8
LANE := build/flow/bsm_lane
TOP := build/flow/bsm_top

.PHONY: ci test lane-place lane-views top-synth top-place early-lane early-top floorplan-check xcheck cfg-reset-split scan-shift model constraint-graph pictures clean \
	flat-timing slvt final-floorplan-check layout signoff

# CI
# Run with make -j3 ci: the function checks and the two flow branches run side by side.
ci: test early-lane floorplan-check early-top constraint-graph

test:
	$(SIGNOFF) run signoff/bsm_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci_top
	$(SIGNOFF) run signoff/bsm_lane.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/ci_lane

constraint-graph:
	tclsh scripts/constraint_graph.tcl

# PHYSICAL FLOW
lane-place:
	$(MAKE) -C flow lane-place THREADS=$(THREADS)

lane-views: lane-place
	$(MAKE) -C flow lane-views THREADS=$(THREADS)

top-synth:
	$(MAKE) -C flow top-synth THREADS=$(THREADS)

top-place: lane-views
	$(MAKE) -C flow top-place top-timing THREADS=$(THREADS)

pictures: top-place
	$(MAKE) -C flow pictures THREADS=$(THREADS)

# Both levels to GDS: the lane with its routed views first, then the top on them.
layout:
	$(MAKE) -C flow lane-gds lane-views lane-final-timing lane-routed-picture \
		top-gds top-final-timing top-routed-picture THREADS=$(THREADS)

early-lane: lane-place
	$(SIGNOFF) run signoff/bsm_lane.toml --early $(LANE)/3_place.odb -j $(THREADS) --out build/signoff/early_lane

early-top: top-synth
	$(MAKE) -C flow lane-placed-views THREADS=$(THREADS)
	$(SIGNOFF) run signoff/bsm_top.toml --early $(TOP)/1_synth.v -D lane_views=$(LANE)/placed_views -j $(THREADS) \
		--out build/signoff/early_top

floorplan-check: lane-place
	LEVEL=bsm_lane openroad -no_splash -exit scripts/check_floorplan.tcl

# OWN CHECKS OUTSIDE CI
xcheck:
	scripts/reset_xcheck.sh

# Core reset into the cfg domain on a cut of the slave with SDF delays. CFG_RESET_RTL names a commit or a
# checkout folder.
CFG_RESET_RTL ?= .

cfg-reset-split:
	scripts/cfg_reset_split.sh $(CFG_RESET_RTL)

LANE_NETLIST ?= $(LANE)/6_final.v
TOP_NETLIST ?= $(TOP)/6_final.v

scan-shift:
	LANE_NETLIST=$(LANE_NETLIST) scripts/scan_shift.sh bsm_lane
	LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) scripts/scan_shift.sh bsm_top

# FLAT TIMING AND PHYSICAL FIGURES
# Flat timing reads each level's final netlist and SPEF per corner. With
# FLAT_ESTIMATE=1 it reads the placed databases and estimates parasitics.
FLAT_DIR ?= build/flat
FLAT_ESTIMATE ?= 0
# ASAP7 has one extraction rule set, so one SPEF serves both corners.
TOP_SPEF_SS ?= $(TOP)/6_final.spef
TOP_SPEF_FF ?= $(TOP)/6_final.spef
LANE_SPEF_SS ?= $(LANE)/6_final.spef
LANE_SPEF_FF ?= $(LANE)/6_final.spef
TOP_PLACED ?= $(TOP)/3_place.odb
LANE_PLACED ?= $(LANE)/3_place.odb
TOP_REPORT ?= build/signoff/bsm_top/report.json
LANE_REPORT ?= build/signoff/bsm_lane/report.json
TARGETS ?= signoff/targets.toml
TOP_DB ?= $(TOP)/6_final.odb
LANE_DB ?= $(LANE)/6_final.odb

flat-timing:
	FLAT_DIR=$(FLAT_DIR) FLAT_ESTIMATE=$(FLAT_ESTIMATE) THREADS=$(THREADS) \
	TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) \
	TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) LANE_SPEF_SS=$(LANE_SPEF_SS) LANE_SPEF_FF=$(LANE_SPEF_FF) \
	TOP_PLACED=$(TOP_PLACED) LANE_PLACED=$(LANE_PLACED) TOP_DB=$(TOP_DB) LANE_DB=$(LANE_DB) \
	TOP_REPORT=$(TOP_REPORT) LANE_REPORT=$(LANE_REPORT) TARGETS=$(TARGETS) tclsh scripts/flat_timing.tcl

slvt:
	TOP_DB=$(TOP_DB) LANE_DB=$(LANE_DB) TARGETS=$(TARGETS) \
	openroad -no_init -no_splash -exit scripts/vt_share.tcl

final-floorplan-check:
	LEVEL=bsm_lane STAGE=final PLACED_DB=$(LANE_DB) TARGETS=$(TARGETS) \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=bsm_top STAGE=final PLACED_DB=$(TOP_DB) TARGETS=$(TARGETS) \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

model:
	$(MAKE) -C model

# CLOCK SWITCH AND IDLE POWER
# Each variable names a netlist or a placed or routed database of its level.
# The pulse width check and the delayed run of the clock mux need netlists,
# with each level's SPEF beside its netlist.
TOP_NETLIST ?= $(TOP)/6_final.v
LANE_NETLIST ?= $(LANE)/6_final.v

.PHONY: clock-switch clock-pulse clock-mux-delay idle-power

clock-switch:
	status=0; \
	scripts/clock_switch.sh $(TOP_NETLIST) $(LANE_NETLIST) || status=1; \
	$(MAKE) clock-pulse || status=1; \
	$(MAKE) clock-mux-delay || status=1; \
	exit $$status

clock-pulse:
	TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) scripts/clock_pulse.sh

clock-mux-delay:
	TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) scripts/clock_mux_delay.sh

idle-power:
	scripts/idle_power.sh $(TOP_NETLIST) $(LANE_NETLIST)

# SIGN-OFF
# Every level from the checkout to GDS, then the sign-off command on each
# level and the project's own checks. All of them run, and the target fails
# if any of them fails.
OWN_CHECKS ?= floorplan-check final-floorplan-check xcheck cfg-reset-split constraint-graph scan-shift flat-timing slvt \
	clock-switch idle-power views-check

signoff: layout
	status=0; \
	$(MAKE) -j2 views || status=1; \
	$(SIGNOFF) run signoff/bsm_lane.toml -j $(JOBS) --out build/signoff/bsm_lane || status=1; \
	$(SIGNOFF) run signoff/bsm_top.toml -j $(JOBS) --out build/signoff/bsm_top || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

clean:
	rm -rf build/signoff build/flow build/xcheck

# HAND-OFF VIEWS
# GDS, netlists, SPEF, abstracts, Liberty and stand-alone SDC of both levels,
# from the final databases under VIEWS_FLOW. The lane's abstract and Liberty
# are the flow's own, with which the top is built and checked. Every
# session runs on one thread, so make -j2 views keeps to two.
VIEWS_DIR ?= build/views
VIEWS_FLOW ?= build/flow
COMMITTED_VIEWS ?= views
HANDOFF_SDC_DIR ?= $(VIEWS_DIR)
VIEW_LEVELS := bsm_lane bsm_top
VIEW_MODES := func_hi func_lo scan_shift
VIEW_CORNERS := slow typical fast
VIEW_SMALL := $(foreach level,$(VIEW_LEVELS),$(level).lef $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(level).$(mode).sdc))
VIEW_LARGE := $(foreach level,$(VIEW_LEVELS),$(level).gds $(level).v $(level).physical.v \
	$(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).spef))
view_session = openroad -no_init -no_splash -threads 1 -exit
view_speed = $(if $(filter SS,$(1)),slow,fast)

.PHONY: views views-commit views-check

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_LARGE) $(VIEW_SMALL))

# ASAP7 has one set of extraction rules, so every corner's SPEF is the flow's.
define view_level
$(VIEWS_DIR)/$(1).gds: $(VIEWS_FLOW)/$(1)/6_final.gds
	mkdir -p $$(@D) && cp $$< $$@

$(VIEWS_DIR)/$(1).v: $(VIEWS_FLOW)/$(1)/6_final.odb scripts/write_netlist.tcl
	mkdir -p $$(@D) && DB=$$< NETLIST=$$@ $(view_session) scripts/write_netlist.tcl

$(VIEWS_DIR)/$(1).physical.v: $(VIEWS_FLOW)/$(1)/6_final.odb scripts/handoff_netlist.tcl
	mkdir -p $$(@D) && DB=$$< NETLIST=$$@ $(view_session) scripts/handoff_netlist.tcl

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)_$(corner).spef): $(VIEWS_FLOW)/$(1)/6_final.spef
	mkdir -p $$(@D) && cp $$< $$@
endef

# The mode's constraints are read on the final database at SS and at FF, and
# the hand-off SDC names the reference registers that suit both.
define view_sdc
$(VIEWS_DIR)/sdc/$(1).$(2).%.sdc $(VIEWS_DIR)/sdc/$(1).$(2).%.arrivals: $(VIEWS_FLOW)/$(1)/6_final.odb \
		$(VIEWS_FLOW)/$(1)/6_final.spef constraints/$(1).$(2).sdc constraints/$(1).common.sdc \
		scripts/handoff_sdc.tcl scripts/handoff_liberty.tcl $(if $(filter bsm_top,$(1)),$(VIEWS_DIR)/bsm_lane_slow.lib $(VIEWS_DIR)/bsm_lane_fast.lib)
	mkdir -p $$(@D) && STEP=measure LEVEL=$(1) MODE=$(2) CORNER=$$* MEASURED=$(VIEWS_DIR)/sdc/$(1).$(2) \
		VIEWS_DIR=$(VIEWS_DIR) DB=$(VIEWS_FLOW)/$(1)/6_final.odb SPEF=$(VIEWS_FLOW)/$(1)/6_final.spef \
		LANE_LIBERTY=$(VIEWS_DIR)/bsm_lane_$$(call view_speed,$$*).lib \
		$(view_session) -log $(VIEWS_DIR)/sdc/$(1).$(2).$$*.log scripts/handoff_sdc.tcl

$(VIEWS_DIR)/$(1).$(2).sdc: $(VIEWS_DIR)/sdc/$(1).$(2).SS.sdc $(VIEWS_DIR)/sdc/$(1).$(2).FF.sdc scripts/handoff_sdc.tcl
	STEP=write LEVEL=$(1) MODE=$(2) CORNERS="SS FF" MEASURED=$(VIEWS_DIR)/sdc/$(1).$(2) OUT=$$@ \
		tclsh scripts/handoff_sdc.tcl
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(level),$(mode)))))

$(VIEWS_DIR)/bsm_lane.lef: $(VIEWS_FLOW)/bsm_lane/bsm_lane.lef
	mkdir -p $(@D) && { echo "# Generated by flow/scripts/lane_views.tcl (make lane-views), copied by make views."; \
		cat $<; } > $@

$(VIEWS_DIR)/bsm_lane_%.lib: $(VIEWS_FLOW)/bsm_lane/bsm_lane_%.lib
	mkdir -p $(@D) && { echo "/* Generated by flow/scripts/lane_views.tcl (make lane-views), copied by make views. */"; \
		cat $<; } > $@

# The top's views come from its func_hi hand-off SDC, one corner a session.
top_view = VIEW_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) DB=$(VIEWS_FLOW)/bsm_top/6_final.odb \
	SPEF=$(VIEWS_FLOW)/bsm_top/6_final.spef SDC=$(VIEWS_DIR)/bsm_top.func_hi.sdc \
	LANE_LIBERTY=$(VIEWS_DIR)/bsm_lane_$(1).lib $(view_session) -log $(VIEWS_DIR)/top_views.$(1).log scripts/top_views.tcl
top_view_inputs = $(VIEWS_FLOW)/bsm_top/6_final.odb $(VIEWS_FLOW)/bsm_top/6_final.spef $(VIEWS_DIR)/bsm_top.func_hi.sdc \
	scripts/top_views.tcl scripts/handoff_liberty.tcl

$(VIEWS_DIR)/bsm_top.lef $(VIEWS_DIR)/bsm_top_slow.lib &: $(top_view_inputs) $(VIEWS_DIR)/bsm_lane_slow.lib
	$(call top_view,slow)

$(VIEWS_DIR)/bsm_top_%.lib: $(top_view_inputs) $(VIEWS_DIR)/bsm_lane_%.lib
	$(call top_view,$*)

# The small views are committed in COMMITTED_VIEWS, which the rebuilt check
# compares with a fresh build.
views-commit: $(addprefix $(VIEWS_DIR)/,$(VIEW_SMALL))
	mkdir -p $(COMMITTED_VIEWS) && cp $^ $(COMMITTED_VIEWS)/

# Each hand-off SDC, read in sta on the netlist, against the sign-off
# constraints on the final database, at SS and FF.
views-check: views
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_FLOW=$(VIEWS_FLOW) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) tclsh scripts/handoff_check.tcl
