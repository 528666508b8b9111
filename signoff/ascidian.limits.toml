kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# RING CLOCK
[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# PORT BUDGETS
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT
[[goal]]
figure = "bench_frame_cycles"
max = 24576

# OUTLINE
# Fixed at RTL freeze: die 313.20 x 177.12 um at 46% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 55470
max = 55478
