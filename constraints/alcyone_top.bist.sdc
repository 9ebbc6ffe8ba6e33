# =============================================================================
# alcyone_top.bist.sdc
# Top constraints, self-test mode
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
# Collars in self-test position. bist_mode is high, so the inverted output of its
# spine register, which feeds all four partitions, is low.
set_case_analysis 0 [get_pins {u_bist_ctrl.bist_mode$_DFF_P_/QN}]
# Read flat with the partitions' netlists, the case value stops at each
# partition's own input register of bist_mode, so the flat timing sets it
# there too. The top's own timing sees no such pin.
if {[llength [get_pins -quiet {u_part*/bist_mode_q$_DFF_P_/QN}]] > 0} {
    set_case_analysis 0 [get_pins {u_part*/bist_mode_q$_DFF_P_/QN}]
}

# Budgets outside the block, ps
set detector_budget 340
set scan_budget     380
source [file join [file dirname [info script]] alcyone_top.ports.sdc]
source [file join [file dirname [info script]] alcyone_top.resets.sdc]
source [file join [file dirname [info script]] alcyone_top.async.sdc]
