include = ["signoff/mlsd_top_58gbd.limits.toml", "signoff/mlsd_top.common.toml"]
design = "designs/mlsd_top_58gbd.json"

# ECO 2 of the 58 GBd grade's top (make grade-58gbd-eco2): the routed release 1.2 top with LVT cells on its decision
# output paths swapped to their SLVT twins, so that the decision outputs meet their budget around the hand-off models
# without the shared clock path's credit. Its reference netlist is ECO 1's synthesis of the patched RTL.
[files]
synth = "build/mlsd_top_eco1/1_synth.v"
def = "build/mlsd_top_58gbd_eco2/6_final.def"
gds = "build/mlsd_top_58gbd_eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_top/func_58gbd.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/mlsd_top/bypass_58gbd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_top/shift_58gbd.sdc"]

# The grade's tile, by its abstract, GDS, timing views and its own sign-off run
[[macro]]
name = "mlsd_tile"
lef = "build/mlsd_tile_58gbd/mlsd_tile.lef"
gds = "build/mlsd_tile_58gbd/6_final.gds"
lib = { slow = "build/mlsd_tile_58gbd/mlsd_tile_ss.lib", typical = "build/mlsd_tile_58gbd/mlsd_tile_tt.lib", fast = "build/mlsd_tile_58gbd/mlsd_tile_ff.lib" }
model = ["rtl/mlsd_config_pkg.sv", "rtl/mlsd_bmu.sv", "rtl/mlsd_acs.sv", "rtl/mlsd_merge.sv", "rtl/mlsd_tile.sv"]
report = "build/signoff/mlsd_tile_58gbd/report.json"

[frozen]
start = "build/mlsd_top_58gbd/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "release 1.2's top is signed off, and ECO 2 swaps repeaters on the decision output paths to their SLVT twins in place, so nothing moves, no wire changes and the clock tree stays as it was"

# The ECO's own targets, derived in the run record from the size of the change: seven repeaters on the decision
# output paths take their SLVT twins, which share footprint and pins, so no cell is added, removed or moved and no
# wire is routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# the standard grade's die, 112,678.44 um2, unchanged
[[goal]]
figure = "die_area_um2"
min = 112678.4
max = 112678.5
