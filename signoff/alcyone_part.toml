# =============================================================================
# alcyone_part.toml
# Sign-off configuration of the hardened partition
# =============================================================================

include = "signoff/alcyone_part.limits.toml"
design  = "designs/alcyone_part.json"

[files]
synth = "build/synth/alcyone_part.v"
def   = "build/flowb/alcyone_part/alcyone_part.final.def"
gds   = "build/flowb/alcyone_part/alcyone_part.final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/alcyone_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alcyone_part.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/alcyone_part.bist.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every port is registered on both sides, so the partition keeps half of the
# period of its clock and the spine has the other half. The same budgets hold
# for the native and the mirrored copies.
[[timing.port]]
name       = "*"
modes      = ["func", "shift", "bist"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch on the core clock hands a chain over to its ring-domain tail"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no clock gate of its own; the port stays for the common test contract"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.fail*"]
reason = "sticky fail flags of the core reach the ring node through a two-stage qrd_sync"

# The ring-domain flops end one scan chain behind a lockup latch, so that
# chain's scan_out is launched by ring_clk. Which of them comes last
# follows the placement. In partition routing runs 14 and 15 that was a
# flop of u_ring. The stage_later flops of u_fail_sync can end the chain
# too, but are not listed, because a name that matches no crossing fails
# the check. A layout that ends the chain on one of them fails here and
# needs this entry changed.
[[crossing]]
scheme = "other"
from   = ["u_ring.*"]
to     = ["scan_out"]
reason = "the tester shifts both clocks in phase, and outside shift mode this scan output carries no data"

# Bit 7 of the ring byte and the ring reset are ring-domain inputs, timed
# against ring_clk like the rest of the byte. They also reach the ring-tail
# scan output, whose bound from ring_clk to clk makes the command count them
# as asynchronous (whole run of partition routing run 12).
[[crossing]]
scheme = "other"
from   = ["ring_in[7]", "ring_rst"]
to     = ["u_ring.*", "u_fail_sync.*"]
reason = "ring-domain inputs registered by ring-domain flops; the ring_clk to clk bound of the scan tail is what marks them asynchronous"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
mode = "func"
macro_mw.fakeram_256x128 = 2.0
