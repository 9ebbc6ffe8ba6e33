# =============================================================================
# alcyone_top.async.sdc
# Top crossings between the core and ring clocks
# =============================================================================

# Configuration bits reach the core, and status reaches the ring, only through
# two-stage synchronizers in the spine. Each crossing is held to one core
# period so that the first stage sees a short wire, and its hold check is
# dropped because the clocks are asynchronous.
set_max_delay 851 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 851 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
