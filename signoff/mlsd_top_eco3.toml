include = ["signoff/mlsd_top.limits.toml", "signoff/mlsd_top.common.toml", "signoff/mlsd_top.standard.toml"]
design = "designs/mlsd_top_eco3.json"

# ECO 3 on the routed release 1.1 top (make top-eco3): PRDATA, PREADY and PSLVERR held low while the APB reset is
# asserted, with the patched RTL synthesized as the reference of the edited netlist
[files]
synth = "build/mlsd_top_eco3/1_synth.v"
def = "build/mlsd_top_eco3/6_final.def"
gds = "build/mlsd_top_eco3/6_final.gds"

[frozen]
start = "build/mlsd_top_eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is signed off, and the ECO adds gates in free sites beside the APB output buffers without moving a placed cell or touching the clock tree"

# The ECO's own targets, derived in the run record from the size of the change: one AND gate ahead of each of the 34
# APB outputs' last buffers and one buffer that carries the APB reset select to them. Nothing is removed, resized or
# moved. The routed nets are the 34 nets that fed the last buffers and now feed the gates, the 34 new nets from each
# gate to its buffer, the reset buffer's output and the reset copy that feeds it, and one neighbour that the router
# moves to make room (a tile input beside the APB pins in the first whole run).
[[goal]]
figure = "cells_added"
max = 35

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 71

# the release 1.0 die, 112,678.44 um2, unchanged
[[goal]]
figure = "die_area_um2"
min = 112678.4
max = 112678.5
