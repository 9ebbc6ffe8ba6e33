# =============================================================================
# alcyone_top.ports.sdc
# Top margins, derates and port budgets
# =============================================================================

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs appear here only in flat timing, where their typical view
# carries 10% either way
if {[llength [get_lib_cells -quiet */fakeram_256x128]]} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# The hand-off timing view is written with SDC_FOR_VIEWS set, because the
# driving cell would otherwise be counted into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# -----------------------------------------------------------------------------
# Estimator interface, south edge
# -----------------------------------------------------------------------------
set estimator_inputs [get_ports {in_data* in_kind in_first in_valid}]
set_input_delay  {*}$core_clock -max 380 $estimator_inputs
set_input_delay  {*}$core_clock -min 0   $estimator_inputs
set_output_delay {*}$core_clock -max 380 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0   [get_ports in_ready]

# -----------------------------------------------------------------------------
# Detector interface, north edge
# -----------------------------------------------------------------------------
set detector_outputs [get_ports {out_data* out_side* out_valid}]
set_output_delay {*}$core_clock -max $detector_budget $detector_outputs
set_output_delay {*}$core_clock -min 0                $detector_outputs
set_input_delay  {*}$core_clock -max $detector_budget [get_ports out_ready]
set_input_delay  {*}$core_clock -min 0                [get_ports out_ready]

# -----------------------------------------------------------------------------
# Register ring, south edge
# -----------------------------------------------------------------------------
set_input_delay  {*}$ring_clock -max 2000 [get_ports ring_in*]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_in*]
set_output_delay {*}$ring_clock -max 2000 [get_ports ring_out*]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out*]

# -----------------------------------------------------------------------------
# Test ports, south edge
# -----------------------------------------------------------------------------
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay  {*}$core_clock -min 0            $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0            [get_ports scan_out*]
set_input_delay  {*}$core_clock -max 380 [get_ports test_mode]
set_input_delay  {*}$core_clock -min 0   [get_ports test_mode]
