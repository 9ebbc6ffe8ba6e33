# Alcyone-QRD top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                      # twice the 30,000-cell estimate of the spine

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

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

# estimator interface, south edge
[[timing.port]]
name = "in_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# detector interface, north edge
[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# register ring, south edge
[[timing.port]]
name = "ring_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan ports while shifting
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_channel_pass_cycles"   # 2,048 tones within 3.6 us at 851 ps
max = 4230

[[goal]]
figure = "bench_vector_latency_cycles" # receive vector in to rotated vector out
max = 40

[[goal]]
figure = "bench_bist_cycles"           # march test of all 24 SRAMs
max = 10000

# outline at RTL freeze: 468.666 x 619.92 um, four partitions, spine and channels
[[goal]]
figure = "die_area_um2"
max = 290600
