include = ["signoff/mlsd_top.limits.toml", "signoff/mlsd_top.common.toml", "signoff/mlsd_top.standard.toml"]
design = "designs/mlsd_top.json"

[files]
synth = "build/mlsd_top/1_synth.v"
def = "build/mlsd_top/6_final.def"
gds = "build/mlsd_top/6_final.gds"
