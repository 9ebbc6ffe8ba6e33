# =============================================================================
# bench4.mk
# Top testbench in the four-state simulator, every run of the bench
# =============================================================================
# The sign-off command runs the bench two-state. Here every run of the
# top's bench starts from X in the four-state simulator and must end with
# BENCH PASS and no failed assertion. A run's log is kept in BENCH4_DIR,
# and test-bench4 fails when any run fails, after running them all. A run
# that signoff/pending lists as an open bench item of the top is run too,
# and reads "open" when it fails; it fails the target once it passes, so
# that its row is removed.

.PHONY: test-bench4

BENCH4_DIR   ?= $(BUILD)/bench4
BENCH4_JSON  := designs/$(TOP).json
BENCH4_TOP   := $(shell $(PYTHON) -c "import json; print(json.load(open('$(BENCH4_JSON)'))['bench']['top'])")
BENCH4_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH4_JSON)'))['bench']['files']))")
# The RTL-only check of the input port's copy of the partitions' matrix
# slots joins the bench here, since the netlists that the sign-off
# command simulates have no hierarchy for it to reach. It is a root of its
# own beside the bench's top: the simulator elaborates only the roots it
# is given, and a module that no root instantiates is never run.
BENCH4_CHECKS ?= $(if $(filter $(TOP),alcyone_top),grid_copy_check)
BENCH4_FILES += $(addprefix tb/,$(addsuffix .sv,$(BENCH4_CHECKS)))
BENCH4_RTL   ?= $(RTL_$(TOP))
BENCH4_RUNS  ?= $(shell $(PYTHON) -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('$(BENCH4_JSON)'))['bench']['plusargs']))")
BENCH4_OPEN  := $(shell sed -n 's|^$(TOP):bench:run/test=\([A-Za-z0-9_]*\).*|\1|p' signoff/pending)

test-bench4:
	@mkdir -p $(BENCH4_DIR) && rm -f $(BENCH4_DIR)/summary.new
	@status=0; for run in $(BENCH4_RUNS); do \
	    log=$(BENCH4_DIR)/$$run.log; start=$$(date +%s); \
	    if $(call bench4_sim,$(BENCH4_RTL),$$run,$$log,$(BENCH4_DIR)/cache) \
	        && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        result=pass; else result=FAIL; fi; \
	    case " $(BENCH4_OPEN) " in \
	        *" $$run "*) if [ $$result = FAIL ]; then result=open; else result="FAIL (listed open, passes)"; fi ;; \
	    esac; \
	    case $$result in FAIL*) status=1 ;; esac; \
	    printf '%-20s %s %5d s\n' $$run "$$result" $$(( $$(date +%s) - start )) | tee -a $(BENCH4_DIR)/summary.new; \
	done; mv $(BENCH4_DIR)/summary.new $(BENCH4_DIR)/summary.txt; exit $$status
