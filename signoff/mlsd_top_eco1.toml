include = ["signoff/mlsd_top.limits.toml", "signoff/mlsd_top.common.toml", "signoff/mlsd_top.standard.toml"]
design = "designs/mlsd_top_eco1.json"

# ECO 1 on the routed release 1.0 top (make top-eco1): six gates in the register bank, the patched RTL synthesized
# as the reference of the edited netlist
[files]
synth = "build/mlsd_top_eco1/1_synth.v"
def = "build/mlsd_top_eco1/6_final.def"
gds = "build/mlsd_top_eco1/6_final.gds"

[frozen]
start = "build/mlsd_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.0 is signed off, and the ECO adds gates in free sites without moving a placed cell or touching the clock tree"

# The ECO's own targets, derived in the run record from the size of the change: one gate takes the read error off
# PSLVERR, and five decode word 1 from ten address bits and pwrite and merge it into PRDATA[24]. Nothing is left
# dead, resized or moved. The routed nets are the six new ones and the fourteen that gain a load (both old next
# states, the first access cycle, one copy of each address bit from 2 to 11 and one of pwrite), with a second copy
# of pwrite allowed for.
[[goal]]
figure = "cells_added"
max = 6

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
max = 21

# the release 1.0 die, 112,678.44 um2, unchanged
[[goal]]
figure = "die_area_um2"
min = 112678.4
max = 112678.5
