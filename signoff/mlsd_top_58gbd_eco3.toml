include = ["signoff/mlsd_top_58gbd.limits.toml", "signoff/mlsd_top.common.toml"]
design = "designs/mlsd_top_58gbd_eco3.json"

# ECO 3 of the 58 GBd grade's top (make grade-58gbd-eco3): the routed release 1.3 top with PRDATA, PREADY and
# PSLVERR held low while the APB reset is asserted. Its reference netlist is the synthesis of ECO 3's patched RTL.
[files]
synth = "build/mlsd_top_eco3/1_synth.v"
def = "build/mlsd_top_58gbd_eco3/6_final.def"
gds = "build/mlsd_top_58gbd_eco3/6_final.gds"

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
start = "build/mlsd_top_58gbd_eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.3 is signed off, and the ECO adds gates in free sites beside the APB output buffers without moving a placed cell or touching the clock tree"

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

# the standard grade's die, 112,678.44 um2, unchanged
[[goal]]
figure = "die_area_um2"
min = 112678.4
max = 112678.5
