# Ormara-BSM top-level targets

SIGNOFF ?= signoff
JOBS ?= 8
THREADS ?= 8
LANE := build/flow/bsm_lane
TOP := build/flow/bsm_top

.PHONY: ci test lane-place lane-views top-synth top-place early-lane early-top floorplan-check xcheck scan-shift model constraint-graph pictures clean \
	flat-timing slvt final-floorplan-check layout signoff

# CI
# Run with make -j3 ci: the function checks and the two flow branches run side by side.
ci: test early-lane floorplan-check early-top constraint-graph

test:
	$(SIGNOFF) run signoff/bsm_top.toml --only lock,design,bench,coverage,mutants,goals -j $(JOBS) --out build/signoff/ci_top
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
TOP_NETLIST ?= $(TOP)/6_final.v
LANE_NETLIST ?= $(LANE)/6_final.v

.PHONY: clock-switch idle-power

clock-switch:
	scripts/clock_switch.sh $(TOP_NETLIST) $(LANE_NETLIST)

idle-power:
	scripts/idle_power.sh $(TOP_NETLIST) $(LANE_NETLIST)

# SIGN-OFF
# Every level from the checkout to GDS, then the sign-off command on each
# level and the project's own checks. All of them run, and the target fails
# if any of them fails.
OWN_CHECKS ?= floorplan-check final-floorplan-check xcheck constraint-graph scan-shift flat-timing slvt \
	clock-switch idle-power

signoff: layout
	status=0; \
	$(SIGNOFF) run signoff/bsm_lane.toml -j $(JOBS) --out build/signoff/bsm_lane || status=1; \
	$(SIGNOFF) run signoff/bsm_top.toml -j $(JOBS) --out build/signoff/bsm_top || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

clean:
	rm -rf build/signoff build/flow build/xcheck
