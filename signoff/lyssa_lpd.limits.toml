# Lyssa-LPD sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 placed cells; this is a ceiling at twice that
cells = 64000

[limits]
# 2% per rail at 1.25 times peak power is 1.6% at the measured peak, since static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# Clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "mbist"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pix_clk"]
modes = ["func", "mbist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets

[[timing.port]]
name = ["pix_t*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["axil_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# res_tready is held to the results' output budget
[[timing.port]]
name = ["res_t*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# test ports in every mode, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Outline, fixed at RTL freeze for 52% utilization: die 3,910.08 by 1,334.34 um
[[goal]]
figure = "die_area_um2"
max = 5217400

# Throughput

# tail of a frame, last pixel to last record, inside the 1.3 ms vertical blanking at 120 MHz
[[goal]]
figure = "bench_tail_cycles"
max = 156000

# 4,096 candidate pairs take 4,096 x 64 / lanes cycles, with 5% for pipeline fill
[[goal]]
figure = "score_cycles_over_ideal"
value = "bench_score_cycles * bench_lanes / 262144.0"
max = 1.05
