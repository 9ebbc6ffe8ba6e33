# Alcyone-QRD partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 140000                     # twice the 70,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop

[timing]
max_delay_ns = 0.851               # longest bound on a crossing or asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["func", "shift", "bist"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 205.2 x 304.56 um, sized for 63% utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 62500
