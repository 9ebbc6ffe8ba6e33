# =============================================================================
# route.mk
# Checks of the routed levels and their netlists
# =============================================================================

ROUTE_DIR   ?= $(BUILD)/route
ROUTE_CORES ?= 2

.PHONY: check-route part-route-check top-route-check equiv-final equiv-fault

check-route: part-route-check top-route-check

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------
# The netlist is written without fillers and taps. The net report counts
# unrouted nets and open supply pins. $(1) level, $(2) its results folder
define route_level_rules
$(ROUTE_DIR)/$(1).final.v: $(2)/6_final.odb flow/write_netlist.tcl
	@mkdir -p $$(@D)
	cd $(FLOW_BUILD)/$(1) && RESULTS_DIR=$(2) NETLIST_OUT=$$@ \
	    $$(OPENROAD_EXE) -exit -no_init -threads $$(ROUTE_CORES) $(ROOT)/flow/write_netlist.tcl \
	    > $(ROUTE_DIR)/$(1).netlist.log 2>&1 || { tail -n 20 $(ROUTE_DIR)/$(1).netlist.log; exit 1; }

$(ROUTE_DIR)/$(1).nets.txt: $(2)/6_final.odb flow/route_nets.tcl
	@mkdir -p $$(@D)
	cd $(FLOW_BUILD)/$(1) && RESULTS_DIR=$(2) NETS_REPORT=$$@ \
	    $$(OPENROAD_EXE) -exit -no_init -threads $$(ROUTE_CORES) $(ROOT)/flow/route_nets.tcl \
	    > $(ROUTE_DIR)/$(1).nets.log 2>&1 || { tail -n 20 $(ROUTE_DIR)/$(1).nets.log; exit 1; }
endef

$(eval $(call route_level_rules,$(PART),$(PART_RES)))
$(eval $(call route_level_rules,$(TOP),$(TOP_RES)))

# -----------------------------------------------------------------------------
# Equivalence of the routed netlists
# -----------------------------------------------------------------------------
# The checker's copy has the scan outputs made internal.
$(ROUTE_DIR)/%.equiv.v: $(ROUTE_DIR)/%.final.v scripts/netlist_edit.py
	$(PYTHON) scripts/netlist_edit.py drop-outputs --module $* \
	    $(addprefix --port ,$(EQUIV_ROUTED_REMOVED)) $< $@

# Two drivers exchanged, for the proof that must fail. The ring forwards
# ring_in to ring_out within a few ring clocks, so the fault shows soon
# after reset.
EQUIV_FAULT_NETS ?= ring_out[0] ring_out[1]

$(ROUTE_DIR)/%.fault.v: $(ROUTE_DIR)/%.equiv.v scripts/netlist_edit.py
	$(PYTHON) scripts/netlist_edit.py swap-drivers --net $(foreach net,$(EQUIV_FAULT_NETS),'$(net)') $< $@

.PRECIOUS: $(ROUTE_DIR)/%.equiv.v $(ROUTE_DIR)/%.fault.v

equiv-final: $(foreach level,$(LEVELS),$(EQUIV_DIR)/$(level).routed/pass)
equiv-fault: $(foreach level,$(LEVELS),$(EQUIV_DIR)/$(level).fault/refused)

$(EQUIV_DIR)/%.routed/pass: $(ROUTE_DIR)/%.equiv.v
	$(call equiv_routed_prove,$*,$(EQUIV_DIR)/$*.routed,$<)
	touch $@

$(EQUIV_DIR)/%.fault/refused: $(ROUTE_DIR)/%.fault.v
	$(call equiv_routed_refuse,$*,$(EQUIV_DIR)/$*.fault,$<)
	touch $@

# -----------------------------------------------------------------------------
# Route check
# -----------------------------------------------------------------------------
# The router's DRC report, unrouted nets and open supply pins of the final
# database, and the final report's slack in every mode and corner, against
# signoff/pending.
route_check = $(PYTHON) scripts/check_route.py --level $(1) \
    --drc $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt \
    --nets $(ROUTE_DIR)/$(1).nets.txt --slack-dir $(FLOW_BUILD)/$(1)/final_reports \
    --modes $(REPORT_MODES) --corners $(REPORT_CORNERS) --pending signoff/pending

part-route-check: $(ROUTE_DIR)/$(PART).nets.txt part-report
	$(call route_check,$(PART)) | tee $(ROUTE_DIR)/$(PART).check.txt

top-route-check: $(ROUTE_DIR)/$(TOP).nets.txt top-report
	$(call route_check,$(TOP)) | tee $(ROUTE_DIR)/$(TOP).check.txt
