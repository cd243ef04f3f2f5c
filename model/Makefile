RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/model
TIMEOUT ?= 300
THREADS ?= 2

# RUNS
# Each run is a model at its own constants, with NAME=VALUE overrides.
RUNS = directory_messages directory_messages_credits2 directory_messages_commits2 \
       tag_pipeline tag_pipeline_credits2

directory_messages_SOURCE = directory_messages.m
directory_messages_SET =
directory_messages_credits2_SOURCE = directory_messages.m
directory_messages_credits2_SET = CREDITS=2
directory_messages_commits2_SOURCE = directory_messages.m
directory_messages_commits2_SET = COMMITS=2 CFG_RESET=false
tag_pipeline_SOURCE = tag_pipeline.m
tag_pipeline_SET =
tag_pipeline_credits2_SOURCE = tag_pipeline.m
tag_pipeline_credits2_SET = CREDITS=2 KEYS=2

# The message model ends every path in a state with no enabled rule. The
# pipeline model always has a clock edge, so a deadlock there is a state
# whose every successor is itself.
directory_messages_DEADLOCK = stuck
tag_pipeline_DEADLOCK = stuttering

.PHONY: all tools $(RUNS)

all: $(RUNS)
	@echo "model: all runs passed"

tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "model: $(CC) not found" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout not found" >&2; exit 1; }
	@mkdir -p $(BUILD)

# Every override must hit exactly one constant, so a renamed constant cannot
# turn a variant into a silent copy of the default run.
$(RUNS): %: tools
	@set -e; \
	source=$($*_SOURCE); \
	model=$(BUILD)/$*.m; \
	cp $$source $$model; \
	for setting in $($*_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  count=$$(grep -c "^  $$name: [^;]*;" $$model || true); \
	  if [ "$$count" != 1 ]; then echo "model: $*: constant $$name found $$count times" >&2; exit 1; fi; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $$model; \
	done; \
	deadlock=$($(basename $($*_SOURCE))_DEADLOCK); \
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $$deadlock --colour off \
	  --output $(BUILD)/$*.c $$model; \
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread; \
	start=$$(date +%s); \
	status=0; \
	timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 124 ]; then echo "model: $*: FAIL, time-out after $(TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status != 0 ]; then \
	  grep -v '^[[:space:]]*thread' $(BUILD)/$*.log | sed -n '/error trace for/,+3p' >&2; \
	  echo "model: $*: FAIL, verifier exit $$status, trace in $(BUILD)/$*.log" >&2; exit 1; \
	fi; \
	if ! grep -q 'No error found' $(BUILD)/$*.log; then echo "model: $*: FAIL, no verdict in $(BUILD)/$*.log" >&2; exit 1; fi; \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(BUILD)/$*.log | awk '{print $$1}'); \
	if [ -z "$$states" ]; then echo "model: $*: FAIL, no state count in $(BUILD)/$*.log" >&2; exit 1; fi; \
	echo "model: $*: pass, $$states states, $$seconds s"
