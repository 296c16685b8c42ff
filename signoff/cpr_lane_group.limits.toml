# Lane group: the specification's limits
kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# ---------------------------------------------------------------- corners
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# ---------------------------------------------------------------- goals
# Outline at RTL freeze: the cells at 68% utilization
[[goal]]
figure = "die_area_um2"
max = 12100
