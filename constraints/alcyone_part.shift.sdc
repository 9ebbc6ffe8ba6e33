# =============================================================================
# alcyone_part.shift.sdc
# Partition constraints, scan shift mode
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

source [file join [file dirname [info script]] alcyone_part.ports.sdc]

# -----------------------------------------------------------------------------
# Ring-domain chain tail
# -----------------------------------------------------------------------------
# The last chain ends on the ring-domain flops behind its lockup latch, so
# its scan output is launched by ring_clk and counts from the ring tree.
set_output_delay {*}$ring_clock -max $core_budget [get_ports {scan_out[11]}]
set_output_delay {*}$ring_clock -min 0            [get_ports {scan_out[11]}]
