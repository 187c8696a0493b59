# Arve-MLSD tile: the specification's limits
kind = "block"
kit = "asap7"

# twice the tile estimate of 26,000 cells at warm-up depth 4
cells = 52000

# 3% static drop on each rail, 1% of it inside the tile
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9035
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# the outline at RTL freeze: 93.15 x 61.29 um, sized for 68% utilization after routing
[[goal]]
figure = "die_area_um2"
max = 5720
