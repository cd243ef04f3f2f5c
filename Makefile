# Ormara-BSM top-level targets

SIGNOFF ?= signoff
JOBS ?= 8
THREADS ?= 4
LANE := build/flow/bsm_lane
TOP := build/flow/bsm_top

.PHONY: ci test lane-place lane-views top-synth top-place early-lane early-top floorplan-check xcheck model constraint-graph pictures clean

# CI
# Run with make -j3 ci: the function checks and the two flow branches run side by side.
ci: test early-lane floorplan-check early-top constraint-graph

test:
	$(SIGNOFF) run signoff/bsm_top.toml --only lock,design,bench,mutants,goals -j $(JOBS) --out build/signoff/ci_top
	$(SIGNOFF) run signoff/bsm_lane.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_lane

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

early-lane: lane-place
	$(SIGNOFF) run signoff/bsm_lane.toml --early $(LANE)/3_place.odb -j $(THREADS) --out build/signoff/early_lane

early-top: top-synth lane-views
	$(SIGNOFF) run signoff/bsm_top.toml --early $(TOP)/1_synth.v -j $(THREADS) --out build/signoff/early_top

floorplan-check: lane-place
	LEVEL=bsm_lane openroad -no_splash -exit scripts/check_floorplan.tcl

# OWN CHECKS OUTSIDE CI
xcheck:
	scripts/reset_xcheck.sh

model:
	$(MAKE) -C model

clean:
	rm -rf build/signoff build/flow build/xcheck
