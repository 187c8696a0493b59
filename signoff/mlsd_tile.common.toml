# mlsd_tile sign-off settings that follow the implementation and hold for both grades: port budgets, scan and
# the drop sources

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
    ["M5", 3.432, 8.421],
    ["M5", 3.432, 23.237],
    ["M5", 3.432, 29.565],
    ["M5", 3.432, 31.725],
    ["M5", 3.432, 38.053],
    ["M5", 3.432, 52.869],
    ["M5", 8.832, 8.421],
    ["M5", 8.832, 23.237],
    ["M5", 8.832, 29.565],
    ["M5", 8.832, 31.725],
    ["M5", 8.832, 38.053],
    ["M5", 8.832, 52.869],
    ["M5", 14.232, 8.421],
    ["M5", 14.232, 23.237],
    ["M5", 14.232, 29.565],
    ["M5", 14.232, 31.725],
    ["M5", 14.232, 38.053],
    ["M5", 14.232, 52.869],
    ["M5", 19.632, 8.421],
    ["M5", 19.632, 23.237],
    ["M5", 19.632, 29.565],
    ["M5", 19.632, 31.725],
    ["M5", 19.632, 38.053],
    ["M5", 19.632, 52.869],
    ["M5", 25.032, 8.421],
    ["M5", 25.032, 23.237],
    ["M5", 25.032, 29.565],
    ["M5", 25.032, 31.725],
    ["M5", 25.032, 38.053],
    ["M5", 25.032, 52.869],
    ["M5", 30.432, 8.421],
    ["M5", 30.432, 23.237],
    ["M5", 30.432, 29.565],
    ["M5", 30.432, 31.725],
    ["M5", 30.432, 38.053],
    ["M5", 30.432, 52.869],
    ["M5", 35.832, 8.421],
    ["M5", 35.832, 23.237],
    ["M5", 35.832, 29.565],
    ["M5", 35.832, 31.725],
    ["M5", 35.832, 38.053],
    ["M5", 35.832, 52.869],
    ["M5", 41.232, 8.421],
    ["M5", 41.232, 23.237],
    ["M5", 41.232, 29.565],
    ["M5", 41.232, 31.725],
    ["M5", 41.232, 38.053],
    ["M5", 41.232, 52.869],
    ["M5", 46.632, 8.421],
    ["M5", 46.632, 23.237],
    ["M5", 46.632, 29.565],
    ["M5", 46.632, 31.725],
    ["M5", 46.632, 38.053],
    ["M5", 46.632, 52.869],
    ["M5", 52.032, 8.421],
    ["M5", 52.032, 23.237],
    ["M5", 52.032, 29.565],
    ["M5", 52.032, 31.725],
    ["M5", 52.032, 38.053],
    ["M5", 52.032, 52.869],
    ["M5", 57.432, 8.421],
    ["M5", 57.432, 23.237],
    ["M5", 57.432, 29.565],
    ["M5", 57.432, 31.725],
    ["M5", 57.432, 38.053],
    ["M5", 57.432, 52.869],
    ["M5", 62.832, 8.421],
    ["M5", 62.832, 23.237],
    ["M5", 62.832, 29.565],
    ["M5", 62.832, 31.725],
    ["M5", 62.832, 38.053],
    ["M5", 62.832, 52.869],
    ["M5", 68.232, 8.421],
    ["M5", 68.232, 23.237],
    ["M5", 68.232, 29.565],
    ["M5", 68.232, 31.725],
    ["M5", 68.232, 38.053],
    ["M5", 68.232, 52.869],
    ["M5", 73.632, 8.421],
    ["M5", 73.632, 23.237],
    ["M5", 73.632, 29.565],
    ["M5", 73.632, 31.725],
    ["M5", 73.632, 38.053],
    ["M5", 73.632, 52.869],
    ["M5", 79.032, 8.421],
    ["M5", 79.032, 23.237],
    ["M5", 79.032, 29.565],
    ["M5", 79.032, 31.725],
    ["M5", 79.032, 38.053],
    ["M5", 79.032, 52.869],
    ["M5", 84.432, 8.421],
    ["M5", 84.432, 23.237],
    ["M5", 84.432, 29.565],
    ["M5", 84.432, 31.725],
    ["M5", 84.432, 38.053],
    ["M5", 84.432, 52.869],
    ["M5", 89.832, 8.421],
    ["M5", 89.832, 23.237],
    ["M5", 89.832, 29.565],
    ["M5", 89.832, 31.725],
    ["M5", 89.832, 38.053],
    ["M5", 89.832, 52.869],
]
sources.VSS = [
    ["M5", 3.240, 1.013],
    ["M5", 3.240, 15.829],
    ["M5", 3.240, 30.645],
    ["M5", 3.240, 45.461],
    ["M5", 3.240, 60.277],
    ["M5", 8.640, 1.013],
    ["M5", 8.640, 15.829],
    ["M5", 8.640, 30.645],
    ["M5", 8.640, 45.461],
    ["M5", 8.640, 60.277],
    ["M5", 14.040, 1.013],
    ["M5", 14.040, 15.829],
    ["M5", 14.040, 30.645],
    ["M5", 14.040, 45.461],
    ["M5", 14.040, 60.277],
    ["M5", 19.440, 1.013],
    ["M5", 19.440, 15.829],
    ["M5", 19.440, 30.645],
    ["M5", 19.440, 45.461],
    ["M5", 19.440, 60.277],
    ["M5", 24.840, 1.013],
    ["M5", 24.840, 15.829],
    ["M5", 24.840, 30.645],
    ["M5", 24.840, 45.461],
    ["M5", 24.840, 60.277],
    ["M5", 30.240, 1.013],
    ["M5", 30.240, 15.829],
    ["M5", 30.240, 30.645],
    ["M5", 30.240, 45.461],
    ["M5", 30.240, 60.277],
    ["M5", 35.640, 1.013],
    ["M5", 35.640, 15.829],
    ["M5", 35.640, 30.645],
    ["M5", 35.640, 45.461],
    ["M5", 35.640, 60.277],
    ["M5", 41.040, 1.013],
    ["M5", 41.040, 15.829],
    ["M5", 41.040, 30.645],
    ["M5", 41.040, 45.461],
    ["M5", 41.040, 60.277],
    ["M5", 46.440, 1.013],
    ["M5", 46.440, 15.829],
    ["M5", 46.440, 30.645],
    ["M5", 46.440, 45.461],
    ["M5", 46.440, 60.277],
    ["M5", 51.840, 1.013],
    ["M5", 51.840, 15.829],
    ["M5", 51.840, 30.645],
    ["M5", 51.840, 45.461],
    ["M5", 51.840, 60.277],
    ["M5", 57.240, 1.013],
    ["M5", 57.240, 15.829],
    ["M5", 57.240, 30.645],
    ["M5", 57.240, 45.461],
    ["M5", 57.240, 60.277],
    ["M5", 62.640, 1.013],
    ["M5", 62.640, 15.829],
    ["M5", 62.640, 30.645],
    ["M5", 62.640, 45.461],
    ["M5", 62.640, 60.277],
    ["M5", 68.040, 1.013],
    ["M5", 68.040, 15.829],
    ["M5", 68.040, 30.645],
    ["M5", 68.040, 45.461],
    ["M5", 68.040, 60.277],
    ["M5", 73.440, 1.013],
    ["M5", 73.440, 15.829],
    ["M5", 73.440, 30.645],
    ["M5", 73.440, 45.461],
    ["M5", 73.440, 60.277],
    ["M5", 78.840, 1.013],
    ["M5", 78.840, 15.829],
    ["M5", 78.840, 30.645],
    ["M5", 78.840, 45.461],
    ["M5", 78.840, 60.277],
    ["M5", 84.240, 1.013],
    ["M5", 84.240, 15.829],
    ["M5", 84.240, 30.645],
    ["M5", 84.240, 45.461],
    ["M5", 84.240, 60.277],
    ["M5", 89.640, 1.013],
    ["M5", 89.640, 15.829],
    ["M5", 89.640, 30.645],
    ["M5", 89.640, 45.461],
    ["M5", 89.640, 60.277],
]
