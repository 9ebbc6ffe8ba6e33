# =============================================================================
# targets.mk
# Targets that sign-off does not measure
# =============================================================================

TARGETS_DIR ?= $(BUILD)/targets

# The tools include may name other programs for these. POWER_SIM runs a
# file list with the module power_window on top, and has no default here.
POWER_TIMER       ?= sta -no_init -exit
POWER_LAYOUT_TOOL ?= openroad -no_init -exit -threads 2
POWER_SIM         ?=

.PHONY: check-power power-inputs check-ir check-targets-final

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------
# Each level's routed netlist and typical parasitics, as its sign-off run
# leaves them. An empty SPEF variable leaves that level without wires.
POWER_DIR          ?= $(TARGETS_DIR)/power
POWER_PART_NETLIST ?= $(BUILD)/signoff/$(PART)/layout/final.v
POWER_TOP_NETLIST  ?= $(BUILD)/signoff/$(TOP)/layout/final.v
POWER_PART_SPEF    ?= $(BUILD)/signoff/$(PART)/parasitics/TT.spef
POWER_TOP_SPEF     ?= $(BUILD)/signoff/$(TOP)/parasitics/TT.spef

check-power:
	$(PYTHON) scripts/idle_power.py --netlist $(POWER_PART_NETLIST) --netlist $(POWER_TOP_NETLIST) \
	    $(if $(POWER_PART_SPEF),--part-spef $(POWER_PART_SPEF)) $(if $(POWER_TOP_SPEF),--top-spef $(POWER_TOP_SPEF)) \
	    --out $(POWER_DIR)/run --simulator '$(POWER_SIM)' --timer '$(POWER_TIMER)'

# Netlists of a flow stage (place or final) for use before sign-off has
# run: make power-inputs, then make check-power with the netlists it names
# and empty SPEF variables.
POWER_STAGE    ?= final
POWER_PART_DEF ?= $(PART_WORK)/$(PART).$(POWER_STAGE).def
POWER_TOP_DEF  ?= $(TOP_WORK)/$(TOP).$(POWER_STAGE).def
POWER_VIEWS    ?= $(PART_WORK)/views

power-inputs:
	@mkdir -p $(POWER_DIR)/netlists/$(POWER_STAGE)
	DEF_IN=$(POWER_PART_DEF) NETLIST_OUT=$(POWER_DIR)/netlists/$(POWER_STAGE)/$(PART).v FLOW_HOME=$(FLOW_HOME) \
	    $(POWER_LAYOUT_TOOL) flow/idle_netlist.tcl > $(POWER_DIR)/netlists/$(POWER_STAGE)/$(PART).log 2>&1
	DEF_IN=$(POWER_TOP_DEF) NETLIST_OUT=$(POWER_DIR)/netlists/$(POWER_STAGE)/$(TOP).v FLOW_HOME=$(FLOW_HOME) \
	    EXTRA_LEFS=$(POWER_VIEWS)/$(PART).lef \
	    $(POWER_LAYOUT_TOOL) flow/idle_netlist.tcl > $(POWER_DIR)/netlists/$(POWER_STAGE)/$(TOP).log 2>&1
	@echo "netlists in $(POWER_DIR)/netlists/$(POWER_STAGE)"

# -----------------------------------------------------------------------------
# Static drop over both levels
# -----------------------------------------------------------------------------
# A sign-off report.json, output folder or ir folder of each level
IR_PART ?= $(BUILD)/signoff/$(PART)/report.json
IR_TOP  ?= $(BUILD)/signoff/$(TOP)/report.json

check-ir:
	$(PYTHON) scripts/ir_sum.py --partition $(IR_PART) --top $(IR_TOP)

# -----------------------------------------------------------------------------
# Floorplan targets on the routed layouts
# -----------------------------------------------------------------------------
FINAL_PART_DEF ?= $(PART_WORK)/$(PART).final.def
FINAL_TOP_DEF  ?= $(TOP_WORK)/$(TOP).final.def

check-targets-final:
	$(PYTHON) scripts/check_targets.py --level part --def $(FINAL_PART_DEF) \
	    --floorplan $(PART_WORK)/floorplan/floorplan.json --config flow/$(PART)/config.mk
	$(PYTHON) scripts/check_targets.py --level top --def $(FINAL_TOP_DEF) \
	    --floorplan $(TOP_WORK)/floorplan/floorplan.json --config flow/$(TOP)/config.mk \
	    --lef $(POWER_VIEWS)/$(PART).lef
