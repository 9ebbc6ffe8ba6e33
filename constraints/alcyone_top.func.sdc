# =============================================================================
# alcyone_top.func.sdc
# Top constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set clk_period  851
set ring_period 4000
create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift off
set_case_analysis 0 [get_ports scan_en]
# Clock gates and resets in functional control
set_case_analysis 0 [get_ports test_mode]
# Collars in functional position, held at the spine register that drives the
# bist_mode pins of the four partitions
set_case_analysis BIST_MODE_FUNC [get_pins {BIST_MODE_PIN}]

set scan_budget 380
source [file join [file dirname [info script]] alcyone_top.ports.sdc]
source [file join [file dirname [info script]] alcyone_top.resets.sdc]
source [file join [file dirname [info script]] alcyone_top.async.sdc]
