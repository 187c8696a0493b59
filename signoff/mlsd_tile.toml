include = "signoff/mlsd_tile.limits.toml"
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

# The top's channels hold the repeaters that drive and take every port, and the top takes 60% of the period at
# each boundary, in func and in shift.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into six chains after global placement"

# The tile's drop is fed only where the top's M6 straps cross its M5 straps, the same points in every tile slot
# (make tile-sources writes them from the floorplan's feed points).
[power]
sources.VDD = [
    ["M5", 3.432, 6.645],
    ["M5", 3.432, 22.645],
    ["M5", 3.432, 38.645],
    ["M5", 3.432, 54.645],
    ["M5", 8.832, 6.645],
    ["M5", 8.832, 22.645],
    ["M5", 8.832, 38.645],
    ["M5", 8.832, 54.645],
    ["M5", 14.232, 6.645],
    ["M5", 14.232, 22.645],
    ["M5", 14.232, 38.645],
    ["M5", 14.232, 54.645],
    ["M5", 19.632, 6.645],
    ["M5", 19.632, 22.645],
    ["M5", 19.632, 38.645],
    ["M5", 19.632, 54.645],
    ["M5", 25.032, 6.645],
    ["M5", 25.032, 22.645],
    ["M5", 25.032, 38.645],
    ["M5", 25.032, 54.645],
    ["M5", 30.432, 6.645],
    ["M5", 30.432, 22.645],
    ["M5", 30.432, 38.645],
    ["M5", 30.432, 54.645],
    ["M5", 35.832, 6.645],
    ["M5", 35.832, 22.645],
    ["M5", 35.832, 38.645],
    ["M5", 35.832, 54.645],
    ["M5", 41.232, 6.645],
    ["M5", 41.232, 22.645],
    ["M5", 41.232, 38.645],
    ["M5", 41.232, 54.645],
    ["M5", 46.632, 6.645],
    ["M5", 46.632, 22.645],
    ["M5", 46.632, 38.645],
    ["M5", 46.632, 54.645],
    ["M5", 52.032, 6.645],
    ["M5", 52.032, 22.645],
    ["M5", 52.032, 38.645],
    ["M5", 52.032, 54.645],
    ["M5", 57.432, 6.645],
    ["M5", 57.432, 22.645],
    ["M5", 57.432, 38.645],
    ["M5", 57.432, 54.645],
    ["M5", 62.832, 6.645],
    ["M5", 62.832, 22.645],
    ["M5", 62.832, 38.645],
    ["M5", 62.832, 54.645],
    ["M5", 68.232, 6.645],
    ["M5", 68.232, 22.645],
    ["M5", 68.232, 38.645],
    ["M5", 68.232, 54.645],
    ["M5", 73.632, 6.645],
    ["M5", 73.632, 22.645],
    ["M5", 73.632, 38.645],
    ["M5", 73.632, 54.645],
    ["M5", 79.032, 6.645],
    ["M5", 79.032, 22.645],
    ["M5", 79.032, 38.645],
    ["M5", 79.032, 54.645],
    ["M5", 84.432, 6.645],
    ["M5", 84.432, 22.645],
    ["M5", 84.432, 38.645],
    ["M5", 84.432, 54.645],
    ["M5", 89.832, 6.645],
    ["M5", 89.832, 22.645],
    ["M5", 89.832, 38.645],
    ["M5", 89.832, 54.645],
]
sources.VSS = [
    ["M5", 3.240, 14.645],
    ["M5", 3.240, 30.645],
    ["M5", 3.240, 46.645],
    ["M5", 8.640, 14.645],
    ["M5", 8.640, 30.645],
    ["M5", 8.640, 46.645],
    ["M5", 14.040, 14.645],
    ["M5", 14.040, 30.645],
    ["M5", 14.040, 46.645],
    ["M5", 19.440, 14.645],
    ["M5", 19.440, 30.645],
    ["M5", 19.440, 46.645],
    ["M5", 24.840, 14.645],
    ["M5", 24.840, 30.645],
    ["M5", 24.840, 46.645],
    ["M5", 30.240, 14.645],
    ["M5", 30.240, 30.645],
    ["M5", 30.240, 46.645],
    ["M5", 35.640, 14.645],
    ["M5", 35.640, 30.645],
    ["M5", 35.640, 46.645],
    ["M5", 41.040, 14.645],
    ["M5", 41.040, 30.645],
    ["M5", 41.040, 46.645],
    ["M5", 46.440, 14.645],
    ["M5", 46.440, 30.645],
    ["M5", 46.440, 46.645],
    ["M5", 51.840, 14.645],
    ["M5", 51.840, 30.645],
    ["M5", 51.840, 46.645],
    ["M5", 57.240, 14.645],
    ["M5", 57.240, 30.645],
    ["M5", 57.240, 46.645],
    ["M5", 62.640, 14.645],
    ["M5", 62.640, 30.645],
    ["M5", 62.640, 46.645],
    ["M5", 68.040, 14.645],
    ["M5", 68.040, 30.645],
    ["M5", 68.040, 46.645],
    ["M5", 73.440, 14.645],
    ["M5", 73.440, 30.645],
    ["M5", 73.440, 46.645],
    ["M5", 78.840, 14.645],
    ["M5", 78.840, 30.645],
    ["M5", 78.840, 46.645],
    ["M5", 84.240, 14.645],
    ["M5", 84.240, 30.645],
    ["M5", 84.240, 46.645],
    ["M5", 89.640, 14.645],
    ["M5", 89.640, 30.645],
    ["M5", 89.640, 46.645],
]
