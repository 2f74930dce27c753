# Impatiens-QM slice, 2,048-page derivative: targets from the specification (SS 0.63 V 100 C, 5% OCV, hold also at FF)
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the 25,000-cell estimate, which was made at the planned 2,048 pages

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M5"

[power]
corner = "SS"                  # targets stand at SS, 0.63 V, 100 C
# No macro_mw: the bank models' own Liberty power (4.30 mW a bank at the
# workload) already exceeds the specified 2.0 mW per 128x64 and 0.8 mW per
# 32x46 bank, and macro_mw would be added on top of it.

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

# The die-area goal follows once the outline at 54% utilization is recorded.
