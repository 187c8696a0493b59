include = ["signoff/mlsd_tile_58gbd.limits.toml", "signoff/mlsd_tile.common.toml"]
design = "designs/mlsd_tile_58gbd.json"

# The standard tile after the grade's timing ECO (make grade-58gbd-tile). The RTL is the standard grade's, so its
# synthesis is the reference of the edited netlist.
[files]
synth = "build/mlsd_tile/1_synth.v"
def = "build/mlsd_tile_58gbd/6_final.def"
gds = "build/mlsd_tile_58gbd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_tile/mlsd_tile_58gbd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_tile/mlsd_tile_58gbd.sdc"]

[frozen]
start = "build/mlsd_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "the grade drops into the standard grade's top, so the tile keeps its outline, pins and clock tree, and the ECO swaps cells to their SLVT twins in place"

# The ECO's own targets, derived in the run record: 233 LVT cells take their SLVT twins, which share footprint and
# pins, so no cell is added, removed or moved and no wire is routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 233

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# the standard tile's outline, 93.15 x 61.29 um
[[goal]]
figure = "die_area_um2"
min = 5709.1
max = 5709.2
