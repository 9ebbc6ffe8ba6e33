# =============================================================================
# alcyone_top.flow.sdc
# Top constraints for synthesis and layout
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set clk_period  851
set ring_period 4000
create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# scan_en, test_mode and the collar select are left free, so that the
# functional and self-test paths are both timed at speed and the shift paths
# get hold repair. Sign-off holds them per mode.

# Budgets outside the block, ps
set detector_budget 340
set scan_budget     380
source [file join [file dirname [info script]] alcyone_top.ports.sdc]
source [file join [file dirname [info script]] alcyone_top.resets.sdc]
source [file join [file dirname [info script]] alcyone_top.async.sdc]

# scan_en and test_mode change only between tests, with the clocks slow, so
# their own paths are not timed at speed. The shift paths through the scan
# muxes stay timed and get hold repair.
set_false_path -from [get_ports {scan_en test_mode}]
