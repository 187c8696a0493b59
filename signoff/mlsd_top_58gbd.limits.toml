# Arve-MLSD top, 58 GBd grade: the specification's limits
kind = "block"
kit = "asap7"

# twice the estimate of 20,000 cells of the top's own
cells = 40000

# 3% static drop on each rail, 2% of it in the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 48 symbols a cycle at 58 GBd: 1.20833 GHz, 827.586 ps rounded down
[[timing.clock]]
name = "core_clk"
modes = ["func", "bypass"]
period_ns = 0.8275
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func", "bypass"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# the FFE abuts
[[timing.port]]
name = "smp_*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.36]

# the FEC sits across the lane
[[timing.port]]
name = "dec_*"
modes = ["func", "bypass"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "bypass"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# one decision for every sample lane in every cycle of the sustained workload
[[goal]]
figure = "bench_symbols_per_cycle"
min = 48

# 13 core cycles from sample pins to decision pins at warm-up depth 4, one more per added symbol
[[goal]]
figure = "latency_depth_adjusted_cycles"
value = "bench_latency_cycles - max(0, bench_warmup_depth - 4)"
max = 13

# the standard grade's L: 311.9 x 361.3 um bounding box
[[goal]]
figure = "die_area_um2"
max = 112900
