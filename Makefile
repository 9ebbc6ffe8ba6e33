# =============================================================================
# Makefile
# Build, test and sign-off targets of Alcyone-QRD
# =============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := test

ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
SYNTH_DIR := $(BUILD)/synth
CI_DIR    := $(BUILD)/ci
PYTHON    ?= python3
SIGNOFF   ?= signoff

PART   := alcyone_part
TOP    := alcyone_top
LEVELS := $(PART) $(TOP)

# -----------------------------------------------------------------------------
# Design files
# -----------------------------------------------------------------------------
# The RTL of each level is the file list of its design description.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

RTL_$(PART) := $(call design_files,$(PART))
RTL_$(TOP)  := $(call design_files,$(TOP))

SYNTH_SDC_$(PART)   := constraints/$(PART).flow.sdc
SYNTH_SDC_$(TOP)    := constraints/$(TOP).flow.sdc
SYNTH_BOXES_$(PART) := -
SYNTH_BOXES_$(TOP)  := $(PART)

include tools/tools.mk
include flow/flow.mk

# Checks of the project's own, one include a topic
include $(sort $(wildcard mk/*.mk))

# Synthesis reads the flow SDC and its includes, not the mode files.
synth_sdc = $(filter-out %.func.sdc %.shift.sdc %.bist.sdc,$(wildcard constraints/$(1).*.sdc))

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so the
# stages behind it are redone on content and not on dates.
.PRECIOUS: $(SYNTH_DIR)/%.inputs.sum

$(SYNTH_DIR)/%.inputs.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RTL_$*) $(call synth_sdc,$*) tools/synth.tcl | cmp -s - $@ \
	    || sha256sum $(RTL_$*) $(call synth_sdc,$*) tools/synth.tcl > $@

# -----------------------------------------------------------------------------
# Synthesis and equivalence
# -----------------------------------------------------------------------------
.PHONY: synth equiv

synth: $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level).v)

equiv: $(EQUIV_DIR)/$(PART)/pass

# The layout of each level starts from its own netlist.
$(PART_WORK)/inputs.stamp: $(SYNTH_DIR)/$(PART).v
$(TOP_WORK)/inputs.stamp: $(SYNTH_DIR)/$(TOP).v

# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------
.PHONY: test test-python test-units test-bench test-early check-targets

test: test-python test-units test-reset test-bench synth equiv place test-early check-targets test-scan-place

# Scan trace and shift test on the placed DEFs, which hold the stitched
# chains; make signoff repeats them on the routed ones.
.PHONY: test-scan-place
test-scan-place: place part-views
	$(MAKE) --no-print-directory test-scan SCAN_DIR=$(BUILD)/scan/place \
	    SCAN_PART_DEF=$(PART_WORK)/$(PART).place.def SCAN_TOP_DEF=$(TOP_WORK)/$(TOP).place.def

test-python:
	$(PYTHON) -m pytest -q tests

# Unit benches of the arithmetic units, the partition datapath, the shared
# units and the spine, each against its own vectors or stand-in
test-units:
	bash tests/unit/arith/run.sh
	bash tests/unit/part/run.sh
	$(MAKE) -C tests/unit/infra all
	$(MAKE) -C tests/unit/spine TEST=all

# The two levels run side by side, since the mutants take most of the time;
# each level's output is printed when both have ended.
BENCH_CHECKS ?= lock,design,bench,mutants

test-bench:
	@mkdir -p $(CI_DIR)
	$(foreach level,$(LEVELS),\
	    $(SIGNOFF) run signoff/$(level).toml --only $(BENCH_CHECKS) --out $(CI_DIR)/$(level).bench \
	        > $(CI_DIR)/$(level).bench.log 2>&1 & echo $$! > $(CI_DIR)/$(level).bench.pid;) \
	status=0; \
	for level in $(LEVELS); do \
	    wait $$(cat $(CI_DIR)/$$level.bench.pid) || status=1; \
	    cat $(CI_DIR)/$$level.bench.log; \
	done; \
	exit $$status

# Each level is held to its constraints on its placed database. The top is
# timed with the views of the placed partition.
EARLY_INPUT_$(PART) ?= $(PART_WORK)/$(PART).place.def
EARLY_INPUT_$(TOP)  ?= $(TOP_WORK)/$(TOP).place.def

test-early: place part-views
	$(foreach level,$(LEVELS),\
	    $(SIGNOFF) run signoff/$(level).toml --early $(EARLY_INPUT_$(level)) --out $(CI_DIR)/$(level).early;)

check-targets: part-check top-check

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
.PHONY: signoff

# Both levels to GDS and their hand-off views, the command on each level,
# the partition first, then the project's own checks on the routed data.
# The checks that read only the layouts run beside the top's command, the
# others after it. Every step runs, and the target fails at the end if
# any step failed. Each step's start and end go to signoff.times.
SIGNOFF_FLAGS       ?= --record
SIGNOFF_JOBS        ?= 6
SIGNOFF_SIDE_CHECKS ?= check-targets-final test-reset test-scan test-reset-gate
SIGNOFF_CHECKS      ?= check-flat check-power check-ir check-handoff-timing
SIGNOFF_TIMES       := $(BUILD)/signoff.times

signoff: final handoff
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_TIMES)
	status=0; \
	stamp() { echo "$$(date -u +%FT%TZ) $$*" | tee -a $(SIGNOFF_TIMES); }; \
	stamp "start $(PART)"; \
	$(SIGNOFF) run signoff/$(PART).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	stamp "end $(PART) status $$status"; \
	stamp "start $(TOP)"; \
	{ $(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff-$(TOP).log 2>&1; \
	  echo $$? > $(BUILD)/signoff-$(TOP).status; } & \
	top=$$!; \
	for check in $(SIGNOFF_SIDE_CHECKS); do \
	    stamp "start $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	    stamp "end $$check"; \
	done; \
	wait $$top; \
	cat $(BUILD)/signoff-$(TOP).log; \
	test "$$(cat $(BUILD)/signoff-$(TOP).status)" = 0 || status=1; \
	stamp "end $(TOP) status $$status"; \
	for check in $(SIGNOFF_CHECKS); do \
	    stamp "start $$check"; \
	    $(MAKE) --no-print-directory $$check HANDOFF_REFERENCE=$(BUILD)/signoff/$(TOP)/report.json \
	        || { echo "$$check failed"; status=1; }; \
	    stamp "end $$check"; \
	done; \
	stamp "end status $$status"; \
	exit $$status
