# =============================================================================
# alcyone_top.shift.sdc
# Top constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester drives both clocks at 100 MHz with aligned edges, so the core
# and ring domains are timed together and need no exceptions here.
set clk_period  10000
set ring_period 10000
create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan chains shifting
set_case_analysis 1 [get_ports scan_en]
# Clock gates held open
set_case_analysis 1 [get_ports test_mode]

# The tester allows 4 ns of the shift period on the scan ports. The detector
# side keeps the default budget of 380 ps while shifting.
set detector_budget 380
set scan_budget     4000
source [file join [file dirname [info script]] alcyone_top.ports.sdc]
source [file join [file dirname [info script]] alcyone_top.resets.sdc]

# -----------------------------------------------------------------------------
# Ring-domain chain tails
# -----------------------------------------------------------------------------
# The last spine chain and chain 11 of each partition end on ring-domain
# flops behind a lockup latch, so their scan outputs are launched by
# ring_clk and count from the ring tree.
set ring_tails [get_ports {scan_out[5] scan_out[17] scan_out[29] scan_out[41] scan_out[53]}]
set_output_delay {*}$ring_clock -max $scan_budget $ring_tails
set_output_delay {*}$ring_clock -min 0            $ring_tails

# While scan_en is high each scan flop captures SI, so the D input of a
# synchronizer's first stage is not sampled, and its hold check from the
# ring clock is dropped in this mode.
set_false_path -hold -from [get_clocks ring_clk] \
    -to [get_pins {u_ring_spine.u_control_sync.stage_first*/D}]
