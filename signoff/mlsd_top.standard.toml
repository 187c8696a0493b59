# mlsd_top at the standard grade, for release 1.0 and ECO 1: the modes' constraints and the standard tile

[[mode]]
name = "func"
sdc = ["constraints/mlsd_top/func.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/mlsd_top/bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_top/shift.sdc"]

# The tile is hardened on its own and stands here by its abstract, its GDS and its timing views.
[[macro]]
name = "mlsd_tile"
lef = "build/mlsd_tile/mlsd_tile.lef"
gds = "build/mlsd_tile/6_final.gds"
lib = { slow = "build/mlsd_tile/mlsd_tile_ss.lib", typical = "build/mlsd_tile/mlsd_tile_tt.lib", fast = "build/mlsd_tile/mlsd_tile_ff.lib" }
model = ["rtl/mlsd_config_pkg.sv", "rtl/mlsd_bmu.sv", "rtl/mlsd_acs.sv", "rtl/mlsd_merge.sv", "rtl/mlsd_tile.sv"]
