# =============================================================================
# config.mk
# Layout settings of the top alcyone_top
# =============================================================================

export PLATFORM    = asap7
export DESIGN_NAME = alcyone_top
FLOW_LEVEL         = $(FLOW_BUILD)/alcyone_top
PART_VIEWS         = $(FLOW_BUILD)/alcyone_part/views

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(FLOW_LEVEL)/results/asap7/alcyone_top/base/1_2_yosys.v
export SDC_FILE            = $(FLOW_LEVEL)/results/asap7/alcyone_top/base/1_2_yosys.sdc
export ASAP7_USE_VT        = RVT LVT SLVT

# The partitions enter as the views of the placed partition.
export ADDITIONAL_LEFS = $(PART_VIEWS)/alcyone_part.lef

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/alcyone_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/alcyone_part_fast.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
include $(FLOW_LEVEL)/floorplan/floorplan.mk

export FOOTPRINT_TCL       = $(FLOW_LEVEL)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/floorplan/partitions.tcl
export TAPCELL_TCL         = $(FLOW_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(FLOW_ROOT)/flow/pdn_top.tcl
export POST_PDN_TCL        = $(FLOW_ROOT)/flow/pdn_pins.tcl
export SUPPLY_PIN_LAYER    = M9
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/flow/scan_swap.tcl

# The reset synchronizers stay out of the chains.
export SCAN_EXCLUDE = u_(core|ring)_sync\.

export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export TAP_DISTANCE      = 25

# Signals up to M7, the mesh on M8 and M9
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Root clock gates placed at the spine centre ahead of global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LEVEL)/floorplan/root_gates.tcl

export SCAN_CHAINS           = 6
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY         = 0.60

# Setup repair ahead of legalization, SLVT only on the paths that still fail
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/repair_timing.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The root gates stand at the spine centre, at equal length from the four
# partition clock pins. The partition views carry the partition's own
# insertion delay, which the tree allows for. Timing is repaired in the
# hook once the SDC has been read again with the tree in place.
export LEVEL_SDC              = $(FLOW_ROOT)/constraints/alcyone_top.flow.sdc
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -max_skew 25 -max_slew 45

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------
# Timing ECO on extracted wires after detailed routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/eco_route.tcl
export ECO_HOLD_MARGIN       = 5
# Sign-off's extraction read the top's port paths about 16 ps slower than
# the flow's (top sign-off run 1), so the ECO repairs setup to 20 ps.
export ECO_SETUP_MARGIN      = 20

# The mesh layers get a resistance for the flow's own drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_report_pre.tcl

# The partition's GDS is merged into the top's, from the copy whose via
# cells are renamed (flow/gds_rename_vias.py): merged by name, the top's vias
# took the partition's larger M4 pads, and LVS found a VDD-VSS short.
export ADDITIONAL_GDS      = $(FLOW_BUILD)/alcyone_part/alcyone_part.merge.gds
export SKIP_REPORT_METRICS = 1
