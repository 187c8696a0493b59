include = ["signoff/mlsd_tile.limits.toml", "signoff/mlsd_tile.common.toml"]
design = "designs/mlsd_tile.json"

[files]
synth = "build/mlsd_tile/1_synth.v"
def = "build/mlsd_tile/6_final.def"
gds = "build/mlsd_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_tile/mlsd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_tile/mlsd_tile.sdc"]
