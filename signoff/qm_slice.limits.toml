# Impatiens-QM slice: targets from the specification (SS 0.63 V 100 C, 5% OCV, hold also at FF)
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the 25,000-cell estimate

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M5"

[power]
corner = "SS"                  # targets stand at SS, 0.63 V, 100 C
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 0.8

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
