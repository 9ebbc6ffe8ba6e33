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
