# Port tracker top: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

# ---------------------------------------------------------------- ports
[[timing.port]]
name = ["sym_in_*"]
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = ["sym_out_*"]
modes = ["func"]
output_ns = [0.0, 0.320]
load_ff = 10.0

[[timing.port]]
name = ["grant_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_gbaud"
min = 22.4

# Outline at RTL freeze: the partitions at 68% and 62% utilization, channels of
# 12 um at most, in a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 89000
