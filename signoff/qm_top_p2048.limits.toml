# Impatiens-QM top level, 2,048-page derivative: targets from the specification (SS 0.63 V 100 C, 5% OCV, hold also at FF)
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail, bumps to slice pins

[routing]
top_layer = "M7"

[power]
corner = "SS"                  # targets stand at SS, 0.63 V, 100 C

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ingress links, from the pipes across the die
[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Egress links, to the adjacent scheduler
[[timing.port]]
name = "egr*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Configuration ring, on cfg_clk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the sustained workload run of the top-level testbench
[[goal]]
figure = "bench_enq_cells_per_kcycle"
min = 16000

[[goal]]
figure = "bench_deq_cells_per_kcycle"
min = 16000

[[goal]]
figure = "bench_enq_latency_cycles"
max = 10

[[goal]]
figure = "bench_deq_latency_cycles"
max = 10

# The die-area goal follows once the outline at 54% utilization is recorded.
