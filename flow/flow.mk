# =============================================================================
# flow.mk
# Floorplan and placement targets of both levels
# =============================================================================

FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME   ?= /opt/orfs/flow
FLOW_BUILD  ?= $(FLOW_ROOT)/build/flowb
FLOW_PYTHON ?= python3
FLOW_CORES  ?= 8

# The layout tool comes from the tools include. OPENROAD_EXE names the
# placer and router, VIEWER_EXE the open tool that reads their DEF and
# draws pictures.
OPENROAD_EXE ?=
VIEWER_EXE   ?= openroad

SYNTH_DIR ?= $(FLOW_ROOT)/build/synth

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
PART       := alcyone_part
TOP        := alcyone_top
PART_WORK  := $(FLOW_BUILD)/$(PART)
TOP_WORK   := $(FLOW_BUILD)/$(TOP)
PART_RES   := $(PART_WORK)/results/asap7/$(PART)/base
TOP_RES    := $(TOP_WORK)/results/asap7/$(TOP)/base

PART_NETLIST ?= $(SYNTH_DIR)/$(PART).v
TOP_NETLIST  ?= $(SYNTH_DIR)/$(TOP).v
PART_SDC     ?= $(FLOW_ROOT)/constraints/$(PART).flow.sdc
TOP_SDC      ?= $(FLOW_ROOT)/constraints/$(TOP).flow.sdc

# Content stamps: a target is redone when a file's content changes, not
# its date.
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# The platform sets DONT_USE_CELLS after the design's settings are read,
# so the list is given on the command line. DFFHQx4 has no scan twin, and
# SLVT enters only through the setup repair hook.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

ORFS = cd $(1) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
       -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(2)/config.mk \
       FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) WORK_HOME=$(1) \
       OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_CORES) \
       'DONT_USE_CELLS=$(DONT_USE)'

.PHONY: flow-tool part-stamps top-stamps part-floorplan part-place part-final top-final final top-bumps part-views part-check part-images \
        top-floorplan top-place top-check top-images floorplan place

flow-tool:
	@test -n "$(OPENROAD_EXE)" || { echo "flow.mk: OPENROAD_EXE is not set (tools/tools.mk sets it)"; exit 1; }

floorplan: part-floorplan top-floorplan
place: part-place top-place
final: part-final top-final

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
# Stamps by stage. The layout flow dates only some of its inputs, so when
# a stamp's content changes the saved databases from that stage on are
# removed, and the flow restarts there.
LATE_STAGES   = 4_* 5_* 6_* route.guide
SYNTH_STAGES  = 1_synth.* 2_* 3_* $(LATE_STAGES)
FLOOR_STAGES  = 2_* 3_* $(LATE_STAGES)
PLACE_STAGES  = 3_3_* 3_4_* 3_5_* 3_place.* $(LATE_STAGES)
RESIZE_STAGES = 3_4_* 3_5_* 3_place.* $(LATE_STAGES)
CTS_STAGES    = $(LATE_STAGES)
ROUTE_STAGES  = 5_2_* 5_3_* 6_*
ROUTE_HOOKS   = $(FLOW_ROOT)/flow/eco_route.tcl $(FLOW_ROOT)/flow/port_buffers.tcl
FLOOR_HOOKS   = $(FLOW_ROOT)/flow/scan_swap.tcl $(FLOW_ROOT)/flow/pdn_pins.tcl \
                $(FLOW_ROOT)/flow/pdn_part.tcl $(FLOW_ROOT)/flow/pdn_top.tcl \
                $(FLOW_ROOT)/flow/pdn_post_part.tcl $(FLOW_ROOT)/flow/pdn_sram_vias.tcl
PLACE_HOOKS   = $(FLOW_ROOT)/flow/scan_stitch.tcl
RESIZE_HOOKS  = $(FLOW_ROOT)/flow/repair_timing.tcl $(FLOW_ROOT)/flow/slvt_back.tcl
CTS_HOOKS     = $(FLOW_ROOT)/flow/cts_pre.tcl $(FLOW_ROOT)/flow/cts_post.tcl $(FLOW_ROOT)/flow/slvt_back.tcl $(FLOW_ROOT)/flow/port_buffers.tcl

define stage_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; \
	 else mv $(1).new $(1); cd $(3) && rm -f $(4); echo "restart from $(notdir $(1))"; fi
endef

$(PART_WORK)/inputs.stamp: FORCE
	$(call content_stamp,$@,$(PART_NETLIST) $(PART_SDC) $(wildcard $(FLOW_ROOT)/constraints/$(PART).*.sdc))

$(PART_WORK)/floorplan/floorplan.json: $(PART_WORK)/inputs.stamp $(FLOW_ROOT)/flow/floorplan_part.py $(FLOW_ROOT)/flow/floorplan_common.py
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan_part.py --netlist $(PART_NETLIST) \
	    --out $(PART_WORK)/floorplan

# The netlist and SDC enter the layout flow as its synthesis results.
$(PART_RES)/1_2_yosys.v: $(PART_WORK)/inputs.stamp
	@mkdir -p $(PART_RES)
	cp $(PART_NETLIST) $@
	echo "source $(PART_SDC)" > $(PART_RES)/1_2_yosys.sdc
	cd $(PART_RES) && rm -f $(SYNTH_STAGES)

part-stamps: $(PART_RES)/1_2_yosys.v
	$(call stage_stamp,$(PART_WORK)/config.stamp,$(FLOW_ROOT)/flow/$(PART)/config.mk,$(PART_RES),$(SYNTH_STAGES))
	$(call stage_stamp,$(PART_WORK)/floorplan.stamp,$(FLOOR_HOOKS),$(PART_RES),$(FLOOR_STAGES))
	$(call stage_stamp,$(PART_WORK)/place.stamp,$(PLACE_HOOKS),$(PART_RES),$(PLACE_STAGES))
	$(call stage_stamp,$(PART_WORK)/resize.stamp,$(RESIZE_HOOKS),$(PART_RES),$(RESIZE_STAGES))
	$(call stage_stamp,$(PART_WORK)/cts.stamp,$(CTS_HOOKS),$(PART_RES),$(CTS_STAGES))
	$(call stage_stamp,$(PART_WORK)/route.stamp,$(ROUTE_HOOKS),$(PART_RES),$(ROUTE_STAGES))

part-floorplan: flow-tool $(PART_WORK)/floorplan/floorplan.json part-stamps
	$(call ORFS,$(PART_WORK),$(PART)) -o $(PART_RES)/1_2_yosys.v -o $(PART_RES)/1_2_yosys.sdc floorplan

# The DEF and the views are written again only when the placed database is
# newer than they are.
part-place: part-floorplan
	$(call ORFS,$(PART_WORK),$(PART)) -o $(PART_RES)/1_2_yosys.v -o $(PART_RES)/1_2_yosys.sdc place
	if [ $(PART_RES)/3_place.odb -nt $(PART_WORK)/$(PART).place.def ]; then \
	    cd $(PART_WORK) && RESULTS_DIR=$(PART_RES) DEF_OUT=$(PART_WORK)/$(PART).place.def \
	    $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/write_def.tcl; fi

# Clock tree, routing and GDS. The DEF and GDS for sign-off are copied out
# of the results when the final database is newer than they are.
part-final: part-place
	$(call ORFS,$(PART_WORK),$(PART)) -o $(PART_RES)/1_2_yosys.v -o $(PART_RES)/1_2_yosys.sdc finish
	if [ $(PART_RES)/6_final.odb -nt $(PART_WORK)/$(PART).final.def ]; then \
	    cd $(PART_WORK) && RESULTS_DIR=$(PART_RES) DEF_STAGE=6_final DEF_OUT=$(PART_WORK)/$(PART).final.def \
	    $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/write_def.tcl \
	    && cp $(PART_RES)/6_final.gds $(PART_WORK)/$(PART).final.gds; fi

# Timing views of the routed partition, one corner a session, from the
# SDC without driving cells. The copy of the GDS that the top merges has
# the partition's via cells renamed (flow/gds_rename_vias.py), so that the
# merge does not join them with the top's vias of the same name.
PART_MERGE_GDS ?= $(PART_WORK)/$(PART).merge.gds
KLAYOUT        ?= klayout

# The three corners are written side by side, VIEW_CORES each, with a log
# a corner that is printed if its run fails.
VIEW_CORES ?= 2

part-views: part-final
	[ $(PART_RES)/6_final.odb -nt $(PART_WORK)/views/$(PART)_typical.lib ] || exit 0; \
	mkdir -p $(PART_WORK)/views; pids=""; \
	for corner in slow fast typical; do \
	    ( cd $(PART_WORK) && SDC_FOR_VIEWS=1 VIEW_CORNER=$$corner VIEW_STAGE=6_final RESULTS_DIR=$(PART_RES) \
	      VIEW_SDC=$(PART_SDC) VIEW_DIR=$(PART_WORK)/views FLOW_HOME=$(FLOW_HOME) \
	      $(OPENROAD_EXE) -exit -no_init -threads $(VIEW_CORES) $(FLOW_ROOT)/flow/write_views.tcl \
	      > $(PART_WORK)/views.$$corner.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast typical; do tail -n 3 $(PART_WORK)/views.$$corner.log; done; \
	[ $$status -eq 0 ] || { for corner in slow fast typical; do tail -n 30 $(PART_WORK)/views.$$corner.log; done; exit 1; }
	[ $(PART_MERGE_GDS) -nt $(PART_WORK)/$(PART).final.gds ] \
	    || $(KLAYOUT) -b -r $(FLOW_ROOT)/flow/gds_rename_vias.py -rd in_gds=$(PART_WORK)/$(PART).final.gds \
	       -rd out_gds=$(PART_MERGE_GDS) -rd prefix=$(PART)_

part-check:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_targets.py --level part \
	    --def $(PART_WORK)/$(PART).place.def --floorplan $(PART_WORK)/floorplan/floorplan.json \
	    --config $(FLOW_ROOT)/flow/$(PART)/config.mk

# IMAGE_STAGE is place or final, IMAGE_VIEW as in save_image.tcl
IMAGE_STAGE ?= place
IMAGE_VIEW  ?= cells

part-images:
	cd $(PART_WORK) && QT_QPA_PLATFORM=offscreen DEF_IN=$(PART_WORK)/$(PART).$(IMAGE_STAGE).def \
	    IMAGE_OUT=$(PART_WORK)/$(PART).$(IMAGE_STAGE).$(IMAGE_VIEW).png IMAGE_VIEW=$(IMAGE_VIEW) FLOW_HOME=$(FLOW_HOME) \
	    $(VIEWER_EXE) -exit -no_init $(FLOW_ROOT)/flow/save_image.tcl

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# With PART_DONE=1 the top takes the partition's views as they stand, so
# that a sign-off run can read the partition's files meanwhile.
ifeq ($(PART_DONE),1)
$(TOP_WORK)/inputs.stamp: FORCE
else
$(TOP_WORK)/inputs.stamp: part-views
endif
	$(call content_stamp,$@,$(TOP_NETLIST) $(TOP_SDC) $(wildcard $(FLOW_ROOT)/constraints/$(TOP).*.sdc) \
	    $(PART_WORK)/floorplan/floorplan.json $(wildcard $(PART_WORK)/views/*))

$(TOP_WORK)/floorplan/floorplan.json: $(TOP_WORK)/inputs.stamp $(FLOW_ROOT)/flow/floorplan_top.py $(FLOW_ROOT)/flow/floorplan_common.py
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan_top.py --netlist $(TOP_NETLIST) \
	    --partition $(PART_WORK)/floorplan/floorplan.json --out $(TOP_WORK)/floorplan

$(TOP_RES)/1_2_yosys.v: $(TOP_WORK)/inputs.stamp
	@mkdir -p $(TOP_RES)
	cp $(TOP_NETLIST) $@
	echo "source $(TOP_SDC)" > $(TOP_RES)/1_2_yosys.sdc
	cd $(TOP_RES) && rm -f $(SYNTH_STAGES)

top-stamps: $(TOP_RES)/1_2_yosys.v
	$(call stage_stamp,$(TOP_WORK)/config.stamp,$(FLOW_ROOT)/flow/$(TOP)/config.mk,$(TOP_RES),$(SYNTH_STAGES))
	$(call stage_stamp,$(TOP_WORK)/floorplan.stamp,$(FLOOR_HOOKS) $(TOP_WORK)/floorplan/root_gates.tcl,$(TOP_RES),$(FLOOR_STAGES))
	$(call stage_stamp,$(TOP_WORK)/place.stamp,$(PLACE_HOOKS),$(TOP_RES),$(PLACE_STAGES))
	$(call stage_stamp,$(TOP_WORK)/resize.stamp,$(RESIZE_HOOKS),$(TOP_RES),$(RESIZE_STAGES))
	$(call stage_stamp,$(TOP_WORK)/cts.stamp,$(CTS_HOOKS),$(TOP_RES),$(CTS_STAGES))
	$(call stage_stamp,$(TOP_WORK)/route.stamp,$(ROUTE_HOOKS),$(TOP_RES),$(ROUTE_STAGES))

# Sign-off reads the committed bump map, which must match the floorplan's.
top-bumps: $(TOP_WORK)/floorplan/floorplan.json
	cmp $(TOP_WORK)/floorplan/bumps.toml $(FLOW_ROOT)/signoff/$(TOP).bumps.toml \
	    || { echo "signoff/$(TOP).bumps.toml differs from $(TOP_WORK)/floorplan/bumps.toml: copy the new map over it"; exit 1; }

top-floorplan: flow-tool $(TOP_WORK)/floorplan/floorplan.json top-bumps top-stamps
	$(call ORFS,$(TOP_WORK),$(TOP)) -o $(TOP_RES)/1_2_yosys.v -o $(TOP_RES)/1_2_yosys.sdc floorplan

top-place: top-floorplan
	$(call ORFS,$(TOP_WORK),$(TOP)) -o $(TOP_RES)/1_2_yosys.v -o $(TOP_RES)/1_2_yosys.sdc place
	if [ $(TOP_RES)/3_place.odb -nt $(TOP_WORK)/$(TOP).place.def ]; then \
	    cd $(TOP_WORK) && RESULTS_DIR=$(TOP_RES) DEF_OUT=$(TOP_WORK)/$(TOP).place.def \
	    $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/write_def.tcl; fi

top-final: top-place
	$(call ORFS,$(TOP_WORK),$(TOP)) -o $(TOP_RES)/1_2_yosys.v -o $(TOP_RES)/1_2_yosys.sdc finish
	if [ $(TOP_RES)/6_final.odb -nt $(TOP_WORK)/$(TOP).final.def ]; then \
	    cd $(TOP_WORK) && RESULTS_DIR=$(TOP_RES) DEF_STAGE=6_final DEF_OUT=$(TOP_WORK)/$(TOP).final.def \
	    $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/write_def.tcl \
	    && cp $(TOP_RES)/6_final.gds $(TOP_WORK)/$(TOP).final.gds; fi

top-check:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_targets.py --level top \
	    --def $(TOP_WORK)/$(TOP).place.def --floorplan $(TOP_WORK)/floorplan/floorplan.json \
	    --config $(FLOW_ROOT)/flow/$(TOP)/config.mk

top-images:
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen DEF_IN=$(TOP_WORK)/$(TOP).$(IMAGE_STAGE).def \
	    IMAGE_OUT=$(TOP_WORK)/$(TOP).$(IMAGE_STAGE).$(IMAGE_VIEW).png IMAGE_VIEW=$(IMAGE_VIEW) FLOW_HOME=$(FLOW_HOME) \
	    EXTRA_LEFS=$(PART_WORK)/views/$(PART).lef \
	    $(VIEWER_EXE) -exit -no_init $(FLOW_ROOT)/flow/save_image.tcl

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Hand-off views of both levels
# -----------------------------------------------------------------------------
# Each level hands off its GDS, LEF, Liberty at SS, TT and FF, the netlist
# with scan, one SPEF for each extraction corner and the SDC of each mode
# with the files it sources. The top's views are written like the
# partition's, one corner a session, with the partition's view of that
# corner read in. The manifest lists every file that the folder holds.
HANDOFF_DIR      ?= $(FLOW_BUILD)/handoff
HANDOFF_MODES    ?= func shift bist
HANDOFF_MANIFEST ?= $(FLOW_ROOT)/doc/handoff_manifest.rst
# Build named in the manifest, by default the checkout's commit
HANDOFF_SOURCE   ?=

.PHONY: handoff
handoff: $(if $(filter 1,$(PART_DONE)),,part-views) top-final
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/$(PART) $(HANDOFF_DIR)/$(TOP)
	cp $(PART_WORK)/views/* $(PART_WORK)/$(PART).final.gds $(HANDOFF_DIR)/$(PART)/
	cp $(TOP_WORK)/$(TOP).final.gds $(HANDOFF_DIR)/$(TOP)/

	cd $(PART_WORK) && RESULTS_DIR=$(PART_RES) HANDOFF_DIR=$(HANDOFF_DIR)/$(PART) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/write_handoff.tcl
	cd $(TOP_WORK) && RESULTS_DIR=$(TOP_RES) HANDOFF_DIR=$(HANDOFF_DIR)/$(TOP) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/write_handoff.tcl

	for corner in slow fast typical; do \
	    cd $(TOP_WORK) && SDC_FOR_VIEWS=1 VIEW_CORNER=$$corner VIEW_STAGE=6_final VIEW_DESIGN=$(TOP) \
	    VIEW_BLOCK_DIR=$(PART_WORK)/views RESULTS_DIR=$(TOP_RES) VIEW_SDC=$(TOP_SDC) \
	    VIEW_DIR=$(HANDOFF_DIR)/$(TOP) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/write_views.tcl || exit 1; \
	done

# Mode SDCs and the files they source
	for level in $(PART) $(TOP); do \
	    for mode in $(HANDOFF_MODES); do \
	        sdc=$(FLOW_ROOT)/constraints/$$level.$$mode.sdc; \
	        cp $$sdc $(HANDOFF_DIR)/$$level/; \
	        for include in $$(sed -n 's/^ *source \[file join \[file dirname \[info script\]\] \([^]]*\)\] *$$/\1/p' $$sdc); do \
	            cp $(FLOW_ROOT)/constraints/$$include $(HANDOFF_DIR)/$$level/; \
	        done; \
	    done; \
	done

	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --modes '$(HANDOFF_MODES)' \
	    --out $(HANDOFF_MANIFEST) $(if $(HANDOFF_SOURCE),--source '$(HANDOFF_SOURCE)')

# -----------------------------------------------------------------------------
# Slack of the routed levels, a mode and corner a session
# -----------------------------------------------------------------------------
REPORT_MODES   ?= func shift bist
REPORT_CORNERS ?= SS FF
REPORT_CORES   ?= $(FLOW_CORES)

report_logs = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(1)/final_reports/$(mode).$(corner).log))
PART_REPORTS := $(call report_logs,$(PART_WORK))
TOP_REPORTS  := $(call report_logs,$(TOP_WORK))

.PHONY: part-report top-report
part-report: $(PART_REPORTS)
top-report: $(TOP_REPORTS)

# The stem is MODE.CORNER. A log is kept only when its run ends well,
# so that a failed run is repeated.
$(PART_REPORTS): $(PART_WORK)/final_reports/%.log: $(PART_RES)/6_final.odb $(FLOW_ROOT)/flow/report_final.tcl
	@mkdir -p $(@D)
	cd $(FLOW_ROOT) && RESULTS_DIR=$(PART_RES) REPORT_CORNER=$(subst .,,$(suffix $*)) FLOW_HOME=$(FLOW_HOME) \
	    REPORT_SDC=$(FLOW_ROOT)/constraints/$(PART).$(basename $*).sdc \
	    $(OPENROAD_EXE) -exit -no_init -threads $(REPORT_CORES) $(FLOW_ROOT)/flow/report_final.tcl \
	    > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

$(TOP_REPORTS): $(TOP_WORK)/final_reports/%.log: $(TOP_RES)/6_final.odb $(FLOW_ROOT)/flow/report_final.tcl
	@mkdir -p $(@D)
	view=$$(echo $(subst .,,$(suffix $*)) | sed 's/SS/slow/; s/FF/fast/'); \
	cd $(FLOW_ROOT) && RESULTS_DIR=$(TOP_RES) REPORT_CORNER=$(subst .,,$(suffix $*)) FLOW_HOME=$(FLOW_HOME) \
	    REPORT_SDC=$(FLOW_ROOT)/constraints/$(TOP).$(basename $*).sdc EXTRA_LIBS=$(PART_WORK)/views/$(PART)_$$view.lib \
	    $(OPENROAD_EXE) -exit -no_init -threads $(REPORT_CORES) $(FLOW_ROOT)/flow/report_final.tcl \
	    > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@
