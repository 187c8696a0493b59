# Arve-MLSD tile, 58 GBd grade: the specification's limits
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

# 48 symbols a cycle at 58 GBd: 1.20833 GHz, 827.586 ps rounded down
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8275
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# the standard grade's outline, so that the tile drops into the same top: 93.15 x 61.29 um
[[goal]]
figure = "die_area_um2"
max = 5720
