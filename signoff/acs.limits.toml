# Top level of the scheduler; the banks and the order partition are hardened blocks
kind = "block"
kit = "asap7"
cells = 20000                  # twice the planned 10,000 cells of the top's own logic

[limits]
size_ratio = 1.0               # the synthesised netlist stays within the ceiling above
ir_drop_pct = 1.0              # this level's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Core clock at the slow corner, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Register ring, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ingress from the queue manager (west)
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4 master to the fabric stop (south)
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Dispatch credits come back from the cluster with the release timing (north)
[[timing.port]]
name = "dsp_credit*"
modes = ["func"]
input_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Dispatch to the cluster across the die (north)
[[timing.port]]
name = "dsp_*"
modes = ["func"]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Release from the cluster; its ready goes back with the dispatch timing (north)
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Register ring on the ring clock (west)
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload: one event dispatched per cycle
[[goal]]
figure = "bench_dispatch_per_kcycle"
min = 1000

# Uncontended hit: ingress to dispatch
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# Die outline fixed at RTL freeze: 4:3, long side east-west
[[goal]]
figure = "die_width_um"
min = 464.39
max = 464.41

[[goal]]
figure = "die_height_um"
min = 349.91
max = 349.93

[[goal]]
figure = "die_area_um2"
max = 162503
