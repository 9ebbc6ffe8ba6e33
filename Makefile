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

test-python:
	$(PYTHON) -m pytest -q tests

# Unit benches of the arithmetic units, the partition datapath, the shared
# units and the spine, each against its own vectors or stand-in
test-units:
	bash tests/unit/arith/run.sh
	bash tests/unit/part/run.sh
	$(MAKE) -C tests/unit/infra all
	$(MAKE) -C tests/unit/spine TEST=all

# The command's checks that need only the sources, one level a target.
# BENCH_CORES pins the cores of each.
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
BENCH_CORES  ?= 4

.PHONY: $(addprefix test-bench-,$(LEVELS))
test-bench: $(addprefix test-bench-,$(LEVELS))

$(addprefix test-bench-,$(LEVELS)): test-bench-%:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/$*.toml --only $(BENCH_CHECKS) -j $(BENCH_CORES) --out $(CI_DIR)/$*.bench

# Each level is held to its constraints on its placed database. The top is
# timed with the views of the partition.
EARLY_INPUT_$(PART) ?= $(PART_WORK)/$(PART).place.def
EARLY_INPUT_$(TOP)  ?= $(TOP_WORK)/$(TOP).place.def

# On two cores the partition's early check took about 32 minutes, its
# three audits one after another, and ended last in CI (2,358 s of a
# 3,090 s dry run, with every other stage done at 41 minutes). It gets
# four cores, which the stages beside it leave free within 15 as long as
# the partition's bench check ends before its flow does (as in both dry
# runs); otherwise two cores more are pinned until that check ends.
EARLY_CORES ?= 2
EARLY_CORES_$(PART) ?= 4

.PHONY: $(addprefix early-,$(LEVELS))
test-early: place part-views
	$(MAKE) --no-print-directory $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_INPUT_$*) -j $(or $(EARLY_CORES_$*),$(EARLY_CORES)) --out $(CI_DIR)/$*.early

check-targets: part-check top-check

# Scan trace and shift test on the placed DEFs, which hold the stitched
# chains; make signoff repeats them on the routed ones.
SCAN_PLACE_VARS = SCAN_DIR=$(BUILD)/scan/place \
    SCAN_PART_DEF=$(PART_WORK)/$(PART).place.def SCAN_TOP_DEF=$(TOP_WORK)/$(TOP).place.def

.PHONY: test-scan-place
test-scan-place: place part-views
	$(MAKE) --no-print-directory test-scan $(SCAN_PLACE_VARS)

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------
# make -j runs the stages side by side as their order allows. Each stage
# writes its own log under CI_LOGS, with its times in stages.txt, and
# prints that log when it fails. A stage calls the targets below the flow
# directly, so that no two stages enter the same level's stamps at once.
CI_LOGS  ?= $(CI_DIR)/logs
CI_STAGE  = scripts/ci_stage.sh $(CI_LOGS)

CI_STAGES := ci-units ci-bench-part ci-bench-top ci-synth-part ci-synth-top ci-part-place \
             ci-part-flow ci-top-flow ci-part-route ci-part-equiv ci-part-early ci-top-route ci-top-equiv \
             ci-top-early ci-targets ci-scan

.PHONY: $(CI_STAGES)
test: $(CI_STAGES)
	@echo "stage          start    end        s status"
	@cat $(CI_LOGS)/stages.txt

ci-units:
	+$(CI_STAGE) units $(MAKE) --no-print-directory test-python test-units test-reset test-bench4

ci-bench-part:
	+$(CI_STAGE) bench-part $(MAKE) --no-print-directory test-bench-$(PART)

ci-bench-top:
	+$(CI_STAGE) bench-top $(MAKE) --no-print-directory test-bench-$(TOP)

ci-synth-part:
	+$(CI_STAGE) synth-part $(MAKE) --no-print-directory $(SYNTH_DIR)/$(PART).v

ci-synth-top: ci-synth-part
	+$(CI_STAGE) synth-top $(MAKE) --no-print-directory $(SYNTH_DIR)/$(TOP).v

# The partition is placed, then taken through routing to its views and
# merge copy, and the top is built on those views. Both levels are
# synthesized before the partition's layout starts, so that synthesis and
# the flow never share the cores. The flow targets run one at a time
# (-j1): under -j the top's stage stamps were taken before the floorplan
# generator had written root_gates.tcl.
ci-part-place: ci-synth-part ci-synth-top
	+$(CI_STAGE) part-place $(MAKE) -j1 --no-print-directory part-place

ci-part-flow: ci-part-place
	+$(CI_STAGE) part-flow $(MAKE) -j1 --no-print-directory part-views

ci-top-flow: ci-part-flow
	+$(CI_STAGE) top-flow $(MAKE) -j1 --no-print-directory top-final PART_DONE=1

# The partition's early check runs beside its routing, once the unit tests
# have ended, and its proof beside the top's layout. Its route check waits
# for the top's layout, to keep within the cores.
ci-part-early: ci-part-place ci-units
	+$(CI_STAGE) part-early $(MAKE) --no-print-directory early-$(PART)

ci-part-equiv: ci-part-flow
	+$(CI_STAGE) part-equiv $(MAKE) --no-print-directory $(EQUIV_DIR)/$(PART).routed/pass

ci-part-route: ci-top-flow
	+$(CI_STAGE) part-route $(MAKE) --no-print-directory part-route-check

ci-top-route: ci-top-flow
	+$(CI_STAGE) top-route $(MAKE) --no-print-directory top-route-check

ci-top-equiv: ci-top-flow
	+$(CI_STAGE) top-equiv $(MAKE) --no-print-directory $(EQUIV_DIR)/$(TOP).routed/pass

ci-top-early: ci-top-flow
	+$(CI_STAGE) top-early $(MAKE) --no-print-directory early-$(TOP)

ci-targets: ci-top-flow
	+$(CI_STAGE) targets $(MAKE) --no-print-directory part-check top-check

ci-scan: ci-top-flow
	+$(CI_STAGE) scan $(MAKE) --no-print-directory test-scan $(SCAN_PLACE_VARS)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
.PHONY: signoff

# Both levels to GDS and their hand-off views, the command on each level,
# the partition first, then the project's own checks on the routed data.
# The checks that read only the layouts run beside the top's command, the
# others after it. Every step runs, and the target fails at the end if
# any step failed. Each step's start and end go to signoff.times.
# The partition's command runs on 6 cores and the top's on 5. Each command
# holds 18 to 22 GB itself, and each gate-level model build up to 8.5 GB:
# at 10 cores each, beside the checks that run next to the top, the
# machine's memory limit ended both commands of release run 1, and the
# top's command at 8 cores ended the same way in release run 6.
SIGNOFF_FLAGS       ?= --record
SIGNOFF_JOBS        ?= 6
SIGNOFF_JOBS_TOP    ?= 5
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
	{ $(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS_TOP) > $(BUILD)/signoff-$(TOP).log 2>&1; \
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
