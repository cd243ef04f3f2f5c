# Ormara-BSM top-level make targets

SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: ci test bench early-lane early-top lane-place top-synth floorplan-check model signoff clean

# CI
ci: test lane-place early-lane top-synth early-top floorplan-check

test:
	$(SIGNOFF) run signoff/bsm_top.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci_top
	$(SIGNOFF) run signoff/bsm_lane.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_lane

bench:
	$(SIGNOFF) run signoff/bsm_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench

# PHYSICAL FLOW
lane-place:
	$(MAKE) -C flow lane-place

top-synth:
	$(MAKE) -C flow top-synth

early-lane: lane-place
	$(SIGNOFF) run signoff/bsm_lane.toml --early build/flow/bsm_lane/3_place.odb -j $(JOBS) --out build/signoff/early_lane

early-top: top-synth
	$(SIGNOFF) run signoff/bsm_top.toml --early build/flow/bsm_top/1_synth.v -j $(JOBS) --out build/signoff/early_top

floorplan-check: lane-place
	openroad -no_splash -exit scripts/check_floorplan.tcl

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model

clean:
	rm -rf build/signoff build/flow
