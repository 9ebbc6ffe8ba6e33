# =============================================================================
# alcyone_part.async.sdc
# Partition crossings between the core and ring clocks
# =============================================================================

# The fail flags reach the ring only through two-stage synchronizers. Each
# crossing is held to one core period so that the first stage sees a short
# wire, and its hold check is dropped because the clocks are asynchronous.
set_max_delay 851 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The ring-domain flops end one scan chain behind a lockup latch, so its
# scan_out is launched by ring_clk. Outside shift mode that port carries no
# data, and the path is bounded like the other crossings.
set_max_delay 851 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
