# Loop partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 2.0 }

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
# Outline at RTL freeze: the cells and SRAMs at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 15900
