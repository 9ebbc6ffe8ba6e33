# =============================================================================
# alcyone_part.func.sdc
# Partition constraints, functional mode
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
# Collars in functional position. bist_mode is low, so the inverted output of its
# input register, which feeds all six collars, is high.
set_case_analysis 1 [get_pins {bist_mode_q$_DFF_P_/QN}]

source [file join [file dirname [info script]] alcyone_part.ports.sdc]
source [file join [file dirname [info script]] alcyone_part.async.sdc]
