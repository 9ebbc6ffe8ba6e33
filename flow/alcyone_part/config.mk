# =============================================================================
# config.mk
# Layout settings of the partition alcyone_part
# =============================================================================

export PLATFORM    = asap7
export DESIGN_NAME = alcyone_part
FLOW_LEVEL         = $(FLOW_BUILD)/alcyone_part

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(FLOW_LEVEL)/results/asap7/alcyone_part/base/1_2_yosys.v
export SDC_FILE            = $(FLOW_LEVEL)/results/asap7/alcyone_part/base/1_2_yosys.sdc
export ASAP7_USE_VT        = RVT LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Both corners are repaired. The SRAM has a typical view only, which
# serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
include $(FLOW_LEVEL)/floorplan/floorplan.mk

export FOOTPRINT_TCL       = $(FLOW_LEVEL)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/floorplan/macros.tcl
export TAPCELL_TCL         = $(FLOW_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(FLOW_ROOT)/flow/pdn_part.tcl
export POST_PDN_TCL        = $(FLOW_ROOT)/flow/pdn_post_part.tcl
export SUPPLY_PIN_LAYER    = M6
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/flow/scan_swap.tcl

export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAP_DISTANCE      = 25

# Routing stops at the supply pins' layer.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export SCAN_CHAINS            = 12
export SCAN_PIN_EDGE          = west
export POST_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY          = 0.62

# Setup repair ahead of legalization, SLVT only on the paths that still fail
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/repair_timing.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The SRAMs leave the net before the tree is built and join its leaves
# after it. Timing is repaired in the hook, once the SDC has been read
# again with the tree in place.
export LEVEL_SDC              = $(FLOW_ROOT)/constraints/alcyone_part.flow.sdc
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Skew is bounded, since the port budgets allow 30 ps about the mean
# arrival.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -max_skew 25 -max_slew 45

# A margin of 25 ps took 22,919 hold buffers at the tree (run 11), most on
# shift paths, and extraction then read +22 ps. The rest of the hold that
# flat timing asks for is left to the timing ECO after routing.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------
# Timing ECO on extracted wires after detailed routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/eco_route.tcl
export ECO_HOLD_MARGIN       = 10

export SKIP_REPORT_METRICS = 1
