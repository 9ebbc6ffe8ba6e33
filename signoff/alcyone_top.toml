# =============================================================================
# alcyone_top.toml
# Sign-off configuration of the top level
# =============================================================================

# The bump feed points are generated with the floorplan (flow/floorplan_top.py)
# and checked against the floorplan build by make top-floorplan.
include = ["signoff/alcyone_top.limits.toml", "signoff/alcyone_top.bumps.toml"]
design  = "designs/alcyone_top.json"

# The routed partition's abstract and views; -D part_views=... points the
# early check at another set.
[vars]
part_build = "build/flowb/alcyone_part"
part_views = "build/flowb/alcyone_part/views"

[files]
synth = "build/synth/alcyone_top.v"
def   = "build/flowb/alcyone_top/alcyone_top.final.def"
gds   = "build/flowb/alcyone_top/alcyone_top.final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/alcyone_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alcyone_top.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/alcyone_top.bist.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
# The SRAMs lie inside the partition's GDS without a layout of their own;
# their LEF gives the deck their pins, as the partition's database does there.
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "alcyone_part"
lef   = "$part_views/alcyone_part.lef"
gds   = "$part_build/alcyone_part.final.gds"
lib   = { slow = "$part_views/alcyone_part_slow.lib", typical = "$part_views/alcyone_part_typical.lib", fast = "$part_views/alcyone_part_fast.lib" }
model = ["rtl/qrd_pkg.sv", "rtl/qrd_arith_pkg.sv", "rtl/qrd_bist_compare.sv", "rtl/qrd_dot2.sv",
         "rtl/qrd_mult.sv", "rtl/qrd_recip.sv", "rtl/qrd_boundary.sv", "rtl/qrd_delay.sv",
         "rtl/qrd_norm_sort.sv", "rtl/qrd_rsqrt.sv", "rtl/qrd_row_scale.sv", "rtl/qrd_channel_ctrl.sv",
         "rtl/qrd_data_ctrl.sv", "rtl/qrd_collar_mux.sv", "rtl/qrd_sram.sv", "rtl/qrd_factor_store.sv",
         "rtl/qrd_coef.sv", "rtl/qrd_lane.sv", "rtl/qrd_lane_array.sv", "rtl/qrd_out_queue.sv",
         "rtl/qrd_ring_node.sv", "rtl/qrd_scale_out.sv", "rtl/qrd_sync.sv", "rtl/alcyone_part.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine's chains are stitched after placement; the RTL ties their scan_out bits low"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch on the core clock hands a chain over to its ring-domain tail"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# The reset synchronizers have no bypass, and their stages stay off the
# chains, so shift mode keeps the same structure but is listed apart as the
# test modes should be.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "core and ring resets from outside pins, asserted at any time"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets released while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_spine.control*", "u_ring_spine.start_request*"]
reason = "gate_en of CTRL and the accepted start request of the ring reach the core through a two-stage qrd_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_ctrl.done*", "u_bist_ctrl.started*", "u_bist_ctrl.cycles*", "u_reset_tree.core_released*"]
reason = "self-test status and core release reach the ring through a two-stage qrd_sync; started and done change one bit at a time, and the cycle count is stable from done until the next start"

# In each partition the ring-domain flops end one scan chain behind a
# lockup latch, so that chain's scan_out is launched by ring_clk.
[[crossing]]
scheme = "other"
from   = ["u_part*.scan_out"]
to     = ["scan_out"]
reason = "the tester shifts both clocks in phase, and outside shift mode these scan outputs carry no data"

# The spine's own last chain ends on the reset tree's ring-domain flops
# behind its lockup latch as well (top sign-off run 1, routing runs 10
# and 11).
[[crossing]]
scheme = "other"
from   = ["u_reset_tree.*"]
to     = ["scan_out"]
reason = "the tester shifts both clocks in phase, and outside shift mode this scan output carries no data"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
mode = "func"
