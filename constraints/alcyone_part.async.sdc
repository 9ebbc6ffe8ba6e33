# =============================================================================
# alcyone_part.async.sdc
# Partition crossings between the core and ring clocks
# =============================================================================

# The fail flags reach the ring only through two-stage synchronizers. Each
# crossing is held to one core period so that the first stage sees a short
# wire, and its hold check is dropped because the clocks are asynchronous.
set_max_delay 851 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
