# =============================================================================
# alcyone_part.ports.sdc
# Partition margins, derates and port budgets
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

# The SRAM has a typical view only, so it carries 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# Abstracts for the top are written with SDC_FOR_VIEWS set, because the
# driving cell would otherwise be counted into every arc of the view.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Core ports
# -----------------------------------------------------------------------------
# Both sides of every port are registered, so the spine and the partition
# each take half of the period in every mode.
source /opt/signoff/sdc.tcl

set core_inputs [get_ports {rst in_valid in_kind in_half in_tone* in_data* out_ready
                            bist_mode bist_clear bist_valid bist_write bist_addr* bist_pattern*
                            scan_en test_mode scan_in*}]
set core_outputs [get_ports {out_valid out_kind out_tone* out_order* out_data* scan_out*}]
set core_budget [expr {$clk_period / 2.0}]
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max $core_budget $core_inputs
set_input_delay  {*}$core_clock -min 0            $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0            $core_outputs

# -----------------------------------------------------------------------------
# Ring ports
# -----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_rst ring_id* ring_in*}]
set ring_outputs [get_ports {ring_out*}]
set ring_budget  [expr {$ring_period / 2.0}]
set ring_clock   [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_clock -min 0            $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0            $ring_outputs
