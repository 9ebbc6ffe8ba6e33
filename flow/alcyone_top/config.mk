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
