# =============================================================================
# alcyone_top.resets.sdc
# Asynchronous reset inputs of the top
# =============================================================================

# rst_n and ring_rst_n reach only the two reset synchronizers in the spine.
# Their delay is bounded to one core period and their hold check is dropped,
# because they are asserted with no relation to either clock.
set_max_delay 851 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
