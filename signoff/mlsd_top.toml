include = "signoff/mlsd_top.limits.toml"
design = "designs/mlsd_top.json"

# A top with twelve tiles and about a million fill cells; every tool gets twice its time.
patience = 2

[files]
synth = "build/mlsd_top/1_synth.v"
def = "build/mlsd_top/6_final.def"
gds = "build/mlsd_top/6_final.gds"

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

# drivers and loads
# The FFE abuts the west edge and drives the samples with BUFx4. The other inputs come from BUFx2. The decisions
# drive 4 fF, and every other output 2 fF.
[[timing.port]]
name = ["smp_data*", "smp_valid"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["core_clk", "core_rst_n", "pclk", "presetn", "psel", "penable", "pwrite", "paddr*", "pwdata*", "scan_en", "scan_mode", "scan_in*"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["dec_data*", "dec_valid"]
load_ff = 4

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "scan_out*"]
load_ff = 2

# Every chain end keeps a tenth of its clock's period outside, where the tester drives and samples it.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 10]
output_pct = [0, 10]

# In shift the sample, decision and APB ports keep their functional budgets, the APB ones as a share of the 5 ns
# cycle.
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["dec_data*", "dec_valid"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan, and the top's seven chains are stitched after global placement; the tiles bring their own"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func", "bypass"]
reason = "both resets are asserted at their pins without a clock and released through a two-flop synchronizer in their own domain"

# In shift scan_mode hands the pin resets to every register of their domain, so the tester controls them.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode takes the resets from their pins to the registers, and the tester holds them still while it shifts"

# register bank
[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.level_request*"]
gated_by = ["u_apb_reset_sync.second_stage*"]
reason = "level request into the core; the APB side's synchronized reset clears it on its way without a clock, so a request raised before presetn took effect is never loaded"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.level_acknowledge*"]
reason = "level acknowledge back to the APB side, four-phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.core_ready*"]
reason = "the core's ready flag, a level read in STATUS and by the transfer start"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.snap_request*"]
reason = "snapshot request into the core, four-phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.snap_acknowledge*"]
reason = "snapshot acknowledge back to the APB side, four-phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.bypass$*"]
reason = "CTRL.BYPASS into the core, a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_assembler.dec_from_slicer*"]
reason = "the assembler's source back to STATUS.BYPASS_ACTIVE, a level"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.transfer_levels*", "u_regbank.transfer_slicer*", "u_regbank.transfer_margin*"]
reason = "the transfer registers stand still from before the request rises until the acknowledge has fallen, and the core loads them only while its synchronized request is high and its acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.hold*"]
reason = "the core's hold register stands still from its load until the next request, and COUNT takes it only once the synchronized acknowledge is high"

# The static drop is fed at the bump pads on M9, the grid's only sources (make top-sources writes them from the
# floorplan's bumps).
[power]
sources.VDD = [
    ["M9", 43.080, 3.080],
    ["M9", 43.080, 6.580],
    ["M9", 43.080, 10.080],
    ["M9", 43.080, 13.580],
    ["M9", 43.080, 17.080],
    ["M9", 46.080, 3.080],
    ["M9", 46.080, 6.580],
    ["M9", 46.080, 10.080],
    ["M9", 46.080, 13.580],
    ["M9", 46.080, 17.080],
    ["M9", 49.080, 3.080],
    ["M9", 49.080, 6.580],
    ["M9", 49.080, 10.080],
    ["M9", 49.080, 13.580],
    ["M9", 49.080, 17.080],
    ["M9", 43.080, 53.080],
    ["M9", 43.080, 56.580],
    ["M9", 43.080, 60.080],
    ["M9", 43.080, 63.580],
    ["M9", 43.080, 67.080],
    ["M9", 46.080, 53.080],
    ["M9", 46.080, 56.580],
    ["M9", 46.080, 60.080],
    ["M9", 46.080, 63.580],
    ["M9", 46.080, 67.080],
    ["M9", 49.080, 53.080],
    ["M9", 49.080, 56.580],
    ["M9", 49.080, 60.080],
    ["M9", 49.080, 63.580],
    ["M9", 49.080, 67.080],
    ["M9", 43.080, 103.080],
    ["M9", 43.080, 106.580],
    ["M9", 43.080, 110.080],
    ["M9", 43.080, 113.580],
    ["M9", 43.080, 117.080],
    ["M9", 46.080, 103.080],
    ["M9", 46.080, 106.580],
    ["M9", 46.080, 110.080],
    ["M9", 46.080, 113.580],
    ["M9", 46.080, 117.080],
    ["M9", 49.080, 103.080],
    ["M9", 49.080, 106.580],
    ["M9", 49.080, 110.080],
    ["M9", 49.080, 113.580],
    ["M9", 49.080, 117.080],
    ["M9", 43.080, 153.080],
    ["M9", 43.080, 156.580],
    ["M9", 43.080, 160.080],
    ["M9", 43.080, 163.580],
    ["M9", 43.080, 167.080],
    ["M9", 46.080, 153.080],
    ["M9", 46.080, 156.580],
    ["M9", 46.080, 160.080],
    ["M9", 46.080, 163.580],
    ["M9", 46.080, 167.080],
    ["M9", 49.080, 153.080],
    ["M9", 49.080, 156.580],
    ["M9", 49.080, 160.080],
    ["M9", 49.080, 163.580],
    ["M9", 49.080, 167.080],
    ["M9", 43.080, 203.080],
    ["M9", 43.080, 206.580],
    ["M9", 43.080, 210.080],
    ["M9", 43.080, 213.580],
    ["M9", 43.080, 217.080],
    ["M9", 46.080, 203.080],
    ["M9", 46.080, 206.580],
    ["M9", 46.080, 210.080],
    ["M9", 46.080, 213.580],
    ["M9", 46.080, 217.080],
    ["M9", 49.080, 203.080],
    ["M9", 49.080, 206.580],
    ["M9", 49.080, 210.080],
    ["M9", 49.080, 213.580],
    ["M9", 49.080, 217.080],
    ["M9", 43.080, 253.080],
    ["M9", 43.080, 256.580],
    ["M9", 43.080, 260.080],
    ["M9", 43.080, 263.580],
    ["M9", 43.080, 267.080],
    ["M9", 46.080, 253.080],
    ["M9", 46.080, 256.580],
    ["M9", 46.080, 260.080],
    ["M9", 46.080, 263.580],
    ["M9", 46.080, 267.080],
    ["M9", 49.080, 253.080],
    ["M9", 49.080, 256.580],
    ["M9", 49.080, 260.080],
    ["M9", 49.080, 263.580],
    ["M9", 49.080, 267.080],
    ["M9", 43.080, 303.080],
    ["M9", 43.080, 306.580],
    ["M9", 43.080, 310.080],
    ["M9", 43.080, 313.580],
    ["M9", 43.080, 317.080],
    ["M9", 46.080, 303.080],
    ["M9", 46.080, 306.580],
    ["M9", 46.080, 310.080],
    ["M9", 46.080, 313.580],
    ["M9", 46.080, 317.080],
    ["M9", 49.080, 303.080],
    ["M9", 49.080, 306.580],
    ["M9", 49.080, 310.080],
    ["M9", 49.080, 313.580],
    ["M9", 49.080, 317.080],
    ["M9", 93.080, 3.080],
    ["M9", 93.080, 6.580],
    ["M9", 93.080, 10.080],
    ["M9", 93.080, 13.580],
    ["M9", 93.080, 17.080],
    ["M9", 96.080, 3.080],
    ["M9", 96.080, 6.580],
    ["M9", 96.080, 10.080],
    ["M9", 96.080, 13.580],
    ["M9", 96.080, 17.080],
    ["M9", 99.080, 3.080],
    ["M9", 99.080, 6.580],
    ["M9", 99.080, 10.080],
    ["M9", 99.080, 13.580],
    ["M9", 99.080, 17.080],
    ["M9", 93.080, 53.080],
    ["M9", 93.080, 56.580],
    ["M9", 93.080, 60.080],
    ["M9", 93.080, 63.580],
    ["M9", 93.080, 67.080],
    ["M9", 96.080, 53.080],
    ["M9", 96.080, 56.580],
    ["M9", 96.080, 60.080],
    ["M9", 96.080, 63.580],
    ["M9", 96.080, 67.080],
    ["M9", 99.080, 53.080],
    ["M9", 99.080, 56.580],
    ["M9", 99.080, 60.080],
    ["M9", 99.080, 63.580],
    ["M9", 99.080, 67.080],
    ["M9", 93.080, 103.080],
    ["M9", 93.080, 106.580],
    ["M9", 93.080, 110.080],
    ["M9", 93.080, 113.580],
    ["M9", 93.080, 117.080],
    ["M9", 96.080, 103.080],
    ["M9", 96.080, 106.580],
    ["M9", 96.080, 110.080],
    ["M9", 96.080, 113.580],
    ["M9", 96.080, 117.080],
    ["M9", 99.080, 103.080],
    ["M9", 99.080, 106.580],
    ["M9", 99.080, 110.080],
    ["M9", 99.080, 113.580],
    ["M9", 99.080, 117.080],
    ["M9", 93.080, 153.080],
    ["M9", 93.080, 156.580],
    ["M9", 93.080, 160.080],
    ["M9", 93.080, 163.580],
    ["M9", 93.080, 167.080],
    ["M9", 96.080, 153.080],
    ["M9", 96.080, 156.580],
    ["M9", 96.080, 160.080],
    ["M9", 96.080, 163.580],
    ["M9", 96.080, 167.080],
    ["M9", 99.080, 153.080],
    ["M9", 99.080, 156.580],
    ["M9", 99.080, 160.080],
    ["M9", 99.080, 163.580],
    ["M9", 99.080, 167.080],
    ["M9", 93.080, 203.080],
    ["M9", 93.080, 206.580],
    ["M9", 93.080, 210.080],
    ["M9", 93.080, 213.580],
    ["M9", 93.080, 217.080],
    ["M9", 96.080, 203.080],
    ["M9", 96.080, 206.580],
    ["M9", 96.080, 210.080],
    ["M9", 96.080, 213.580],
    ["M9", 96.080, 217.080],
    ["M9", 99.080, 203.080],
    ["M9", 99.080, 206.580],
    ["M9", 99.080, 210.080],
    ["M9", 99.080, 213.580],
    ["M9", 99.080, 217.080],
    ["M9", 93.080, 253.080],
    ["M9", 93.080, 256.580],
    ["M9", 93.080, 260.080],
    ["M9", 93.080, 263.580],
    ["M9", 93.080, 267.080],
    ["M9", 96.080, 253.080],
    ["M9", 96.080, 256.580],
    ["M9", 96.080, 260.080],
    ["M9", 96.080, 263.580],
    ["M9", 96.080, 267.080],
    ["M9", 99.080, 253.080],
    ["M9", 99.080, 256.580],
    ["M9", 99.080, 260.080],
    ["M9", 99.080, 263.580],
    ["M9", 99.080, 267.080],
    ["M9", 93.080, 303.080],
    ["M9", 93.080, 306.580],
    ["M9", 93.080, 310.080],
    ["M9", 93.080, 313.580],
    ["M9", 93.080, 317.080],
    ["M9", 96.080, 303.080],
    ["M9", 96.080, 306.580],
    ["M9", 96.080, 310.080],
    ["M9", 96.080, 313.580],
    ["M9", 96.080, 317.080],
    ["M9", 99.080, 303.080],
    ["M9", 99.080, 306.580],
    ["M9", 99.080, 310.080],
    ["M9", 99.080, 313.580],
    ["M9", 99.080, 317.080],
    ["M9", 143.080, 3.080],
    ["M9", 143.080, 6.580],
    ["M9", 143.080, 10.080],
    ["M9", 143.080, 13.580],
    ["M9", 143.080, 17.080],
    ["M9", 146.080, 3.080],
    ["M9", 146.080, 6.580],
    ["M9", 146.080, 10.080],
    ["M9", 146.080, 13.580],
    ["M9", 146.080, 17.080],
    ["M9", 149.080, 3.080],
    ["M9", 149.080, 6.580],
    ["M9", 149.080, 10.080],
    ["M9", 149.080, 13.580],
    ["M9", 149.080, 17.080],
    ["M9", 143.080, 53.080],
    ["M9", 143.080, 56.580],
    ["M9", 143.080, 60.080],
    ["M9", 143.080, 63.580],
    ["M9", 143.080, 67.080],
    ["M9", 146.080, 53.080],
    ["M9", 146.080, 56.580],
    ["M9", 146.080, 60.080],
    ["M9", 146.080, 63.580],
    ["M9", 146.080, 67.080],
    ["M9", 149.080, 53.080],
    ["M9", 149.080, 56.580],
    ["M9", 149.080, 60.080],
    ["M9", 149.080, 63.580],
    ["M9", 149.080, 67.080],
    ["M9", 143.080, 103.080],
    ["M9", 143.080, 106.580],
    ["M9", 143.080, 110.080],
    ["M9", 143.080, 113.580],
    ["M9", 143.080, 117.080],
    ["M9", 146.080, 103.080],
    ["M9", 146.080, 106.580],
    ["M9", 146.080, 110.080],
    ["M9", 146.080, 113.580],
    ["M9", 146.080, 117.080],
    ["M9", 149.080, 103.080],
    ["M9", 149.080, 106.580],
    ["M9", 149.080, 110.080],
    ["M9", 149.080, 113.580],
    ["M9", 149.080, 117.080],
    ["M9", 143.080, 153.080],
    ["M9", 143.080, 156.580],
    ["M9", 143.080, 160.080],
    ["M9", 143.080, 163.580],
    ["M9", 143.080, 167.080],
    ["M9", 146.080, 153.080],
    ["M9", 146.080, 156.580],
    ["M9", 146.080, 160.080],
    ["M9", 146.080, 163.580],
    ["M9", 146.080, 167.080],
    ["M9", 149.080, 153.080],
    ["M9", 149.080, 156.580],
    ["M9", 149.080, 160.080],
    ["M9", 149.080, 163.580],
    ["M9", 149.080, 167.080],
    ["M9", 143.080, 203.080],
    ["M9", 143.080, 206.580],
    ["M9", 143.080, 210.080],
    ["M9", 143.080, 213.580],
    ["M9", 143.080, 217.080],
    ["M9", 146.080, 203.080],
    ["M9", 146.080, 206.580],
    ["M9", 146.080, 210.080],
    ["M9", 146.080, 213.580],
    ["M9", 146.080, 217.080],
    ["M9", 149.080, 203.080],
    ["M9", 149.080, 206.580],
    ["M9", 149.080, 210.080],
    ["M9", 149.080, 213.580],
    ["M9", 149.080, 217.080],
    ["M9", 143.080, 253.080],
    ["M9", 143.080, 256.580],
    ["M9", 143.080, 260.080],
    ["M9", 143.080, 263.580],
    ["M9", 143.080, 267.080],
    ["M9", 146.080, 253.080],
    ["M9", 146.080, 256.580],
    ["M9", 146.080, 260.080],
    ["M9", 146.080, 263.580],
    ["M9", 146.080, 267.080],
    ["M9", 149.080, 253.080],
    ["M9", 149.080, 256.580],
    ["M9", 149.080, 260.080],
    ["M9", 149.080, 263.580],
    ["M9", 149.080, 267.080],
    ["M9", 143.080, 303.080],
    ["M9", 143.080, 306.580],
    ["M9", 143.080, 310.080],
    ["M9", 143.080, 313.580],
    ["M9", 143.080, 317.080],
    ["M9", 146.080, 303.080],
    ["M9", 146.080, 306.580],
    ["M9", 146.080, 310.080],
    ["M9", 146.080, 313.580],
    ["M9", 146.080, 317.080],
    ["M9", 149.080, 303.080],
    ["M9", 149.080, 306.580],
    ["M9", 149.080, 310.080],
    ["M9", 149.080, 313.580],
    ["M9", 149.080, 317.080],
    ["M9", 193.080, 3.080],
    ["M9", 193.080, 6.580],
    ["M9", 193.080, 10.080],
    ["M9", 193.080, 13.580],
    ["M9", 193.080, 17.080],
    ["M9", 196.080, 3.080],
    ["M9", 196.080, 6.580],
    ["M9", 196.080, 10.080],
    ["M9", 196.080, 13.580],
    ["M9", 196.080, 17.080],
    ["M9", 199.080, 3.080],
    ["M9", 199.080, 6.580],
    ["M9", 199.080, 10.080],
    ["M9", 199.080, 13.580],
    ["M9", 199.080, 17.080],
    ["M9", 193.080, 53.080],
    ["M9", 193.080, 56.580],
    ["M9", 193.080, 60.080],
    ["M9", 193.080, 63.580],
    ["M9", 193.080, 67.080],
    ["M9", 196.080, 53.080],
    ["M9", 196.080, 56.580],
    ["M9", 196.080, 60.080],
    ["M9", 196.080, 63.580],
    ["M9", 196.080, 67.080],
    ["M9", 199.080, 53.080],
    ["M9", 199.080, 56.580],
    ["M9", 199.080, 60.080],
    ["M9", 199.080, 63.580],
    ["M9", 199.080, 67.080],
    ["M9", 193.080, 103.080],
    ["M9", 193.080, 106.580],
    ["M9", 193.080, 110.080],
    ["M9", 193.080, 113.580],
    ["M9", 193.080, 117.080],
    ["M9", 196.080, 103.080],
    ["M9", 196.080, 106.580],
    ["M9", 196.080, 110.080],
    ["M9", 196.080, 113.580],
    ["M9", 196.080, 117.080],
    ["M9", 199.080, 103.080],
    ["M9", 199.080, 106.580],
    ["M9", 199.080, 110.080],
    ["M9", 199.080, 113.580],
    ["M9", 199.080, 117.080],
    ["M9", 193.080, 153.080],
    ["M9", 193.080, 156.580],
    ["M9", 193.080, 160.080],
    ["M9", 193.080, 163.580],
    ["M9", 193.080, 167.080],
    ["M9", 196.080, 153.080],
    ["M9", 196.080, 156.580],
    ["M9", 196.080, 160.080],
    ["M9", 196.080, 163.580],
    ["M9", 196.080, 167.080],
    ["M9", 199.080, 153.080],
    ["M9", 199.080, 156.580],
    ["M9", 199.080, 160.080],
    ["M9", 199.080, 163.580],
    ["M9", 199.080, 167.080],
    ["M9", 193.080, 203.080],
    ["M9", 193.080, 206.580],
    ["M9", 193.080, 210.080],
    ["M9", 193.080, 213.580],
    ["M9", 193.080, 217.080],
    ["M9", 196.080, 203.080],
    ["M9", 196.080, 206.580],
    ["M9", 196.080, 210.080],
    ["M9", 196.080, 213.580],
    ["M9", 196.080, 217.080],
    ["M9", 199.080, 203.080],
    ["M9", 199.080, 206.580],
    ["M9", 199.080, 210.080],
    ["M9", 199.080, 213.580],
    ["M9", 199.080, 217.080],
    ["M9", 193.080, 253.080],
    ["M9", 193.080, 256.580],
    ["M9", 193.080, 260.080],
    ["M9", 193.080, 263.580],
    ["M9", 193.080, 267.080],
    ["M9", 196.080, 253.080],
    ["M9", 196.080, 256.580],
    ["M9", 196.080, 260.080],
    ["M9", 196.080, 263.580],
    ["M9", 196.080, 267.080],
    ["M9", 199.080, 253.080],
    ["M9", 199.080, 256.580],
    ["M9", 199.080, 260.080],
    ["M9", 199.080, 263.580],
    ["M9", 199.080, 267.080],
    ["M9", 193.080, 303.080],
    ["M9", 193.080, 306.580],
    ["M9", 193.080, 310.080],
    ["M9", 193.080, 313.580],
    ["M9", 193.080, 317.080],
    ["M9", 196.080, 303.080],
    ["M9", 196.080, 306.580],
    ["M9", 196.080, 310.080],
    ["M9", 196.080, 313.580],
    ["M9", 196.080, 317.080],
    ["M9", 199.080, 303.080],
    ["M9", 199.080, 306.580],
    ["M9", 199.080, 310.080],
    ["M9", 199.080, 313.580],
    ["M9", 199.080, 317.080],
    ["M9", 243.080, 3.080],
    ["M9", 243.080, 6.580],
    ["M9", 243.080, 10.080],
    ["M9", 243.080, 13.580],
    ["M9", 243.080, 17.080],
    ["M9", 246.080, 3.080],
    ["M9", 246.080, 6.580],
    ["M9", 246.080, 10.080],
    ["M9", 246.080, 13.580],
    ["M9", 246.080, 17.080],
    ["M9", 249.080, 3.080],
    ["M9", 249.080, 6.580],
    ["M9", 249.080, 10.080],
    ["M9", 249.080, 13.580],
    ["M9", 249.080, 17.080],
    ["M9", 243.080, 53.080],
    ["M9", 243.080, 56.580],
    ["M9", 243.080, 60.080],
    ["M9", 243.080, 63.580],
    ["M9", 243.080, 67.080],
    ["M9", 246.080, 53.080],
    ["M9", 246.080, 56.580],
    ["M9", 246.080, 60.080],
    ["M9", 246.080, 63.580],
    ["M9", 246.080, 67.080],
    ["M9", 249.080, 53.080],
    ["M9", 249.080, 56.580],
    ["M9", 249.080, 60.080],
    ["M9", 249.080, 63.580],
    ["M9", 249.080, 67.080],
    ["M9", 243.080, 103.080],
    ["M9", 243.080, 106.580],
    ["M9", 243.080, 110.080],
    ["M9", 243.080, 113.580],
    ["M9", 243.080, 117.080],
    ["M9", 246.080, 103.080],
    ["M9", 246.080, 106.580],
    ["M9", 246.080, 110.080],
    ["M9", 246.080, 113.580],
    ["M9", 246.080, 117.080],
    ["M9", 249.080, 103.080],
    ["M9", 249.080, 106.580],
    ["M9", 249.080, 110.080],
    ["M9", 249.080, 113.580],
    ["M9", 249.080, 117.080],
    ["M9", 243.080, 153.080],
    ["M9", 243.080, 156.580],
    ["M9", 243.080, 160.080],
    ["M9", 243.080, 163.580],
    ["M9", 243.080, 167.080],
    ["M9", 246.080, 153.080],
    ["M9", 246.080, 156.580],
    ["M9", 246.080, 160.080],
    ["M9", 246.080, 163.580],
    ["M9", 246.080, 167.080],
    ["M9", 249.080, 153.080],
    ["M9", 249.080, 156.580],
    ["M9", 249.080, 160.080],
    ["M9", 249.080, 163.580],
    ["M9", 249.080, 167.080],
    ["M9", 293.080, 3.080],
    ["M9", 293.080, 6.580],
    ["M9", 293.080, 10.080],
    ["M9", 293.080, 13.580],
    ["M9", 293.080, 17.080],
    ["M9", 296.080, 3.080],
    ["M9", 296.080, 6.580],
    ["M9", 296.080, 10.080],
    ["M9", 296.080, 13.580],
    ["M9", 296.080, 17.080],
    ["M9", 299.080, 3.080],
    ["M9", 299.080, 6.580],
    ["M9", 299.080, 10.080],
    ["M9", 299.080, 13.580],
    ["M9", 299.080, 17.080],
    ["M9", 293.080, 53.080],
    ["M9", 293.080, 56.580],
    ["M9", 293.080, 60.080],
    ["M9", 293.080, 63.580],
    ["M9", 293.080, 67.080],
    ["M9", 296.080, 53.080],
    ["M9", 296.080, 56.580],
    ["M9", 296.080, 60.080],
    ["M9", 296.080, 63.580],
    ["M9", 296.080, 67.080],
    ["M9", 299.080, 53.080],
    ["M9", 299.080, 56.580],
    ["M9", 299.080, 60.080],
    ["M9", 299.080, 63.580],
    ["M9", 299.080, 67.080],
    ["M9", 293.080, 103.080],
    ["M9", 293.080, 106.580],
    ["M9", 293.080, 110.080],
    ["M9", 293.080, 113.580],
    ["M9", 293.080, 117.080],
    ["M9", 296.080, 103.080],
    ["M9", 296.080, 106.580],
    ["M9", 296.080, 110.080],
    ["M9", 296.080, 113.580],
    ["M9", 296.080, 117.080],
    ["M9", 299.080, 103.080],
    ["M9", 299.080, 106.580],
    ["M9", 299.080, 110.080],
    ["M9", 299.080, 113.580],
    ["M9", 299.080, 117.080],
    ["M9", 293.080, 153.080],
    ["M9", 293.080, 156.580],
    ["M9", 293.080, 160.080],
    ["M9", 293.080, 163.580],
    ["M9", 293.080, 167.080],
    ["M9", 296.080, 153.080],
    ["M9", 296.080, 156.580],
    ["M9", 296.080, 160.080],
    ["M9", 296.080, 163.580],
    ["M9", 296.080, 167.080],
    ["M9", 299.080, 153.080],
    ["M9", 299.080, 156.580],
    ["M9", 299.080, 160.080],
    ["M9", 299.080, 163.580],
    ["M9", 299.080, 167.080],
]
sources.VSS = [
    ["M9", 18.080, 28.080],
    ["M9", 18.080, 31.580],
    ["M9", 18.080, 35.080],
    ["M9", 18.080, 38.580],
    ["M9", 18.080, 42.080],
    ["M9", 21.080, 28.080],
    ["M9", 21.080, 31.580],
    ["M9", 21.080, 35.080],
    ["M9", 21.080, 38.580],
    ["M9", 21.080, 42.080],
    ["M9", 24.080, 28.080],
    ["M9", 24.080, 31.580],
    ["M9", 24.080, 35.080],
    ["M9", 24.080, 38.580],
    ["M9", 24.080, 42.080],
    ["M9", 18.080, 78.080],
    ["M9", 18.080, 81.580],
    ["M9", 18.080, 85.080],
    ["M9", 18.080, 88.580],
    ["M9", 18.080, 92.080],
    ["M9", 21.080, 78.080],
    ["M9", 21.080, 81.580],
    ["M9", 21.080, 85.080],
    ["M9", 21.080, 88.580],
    ["M9", 21.080, 92.080],
    ["M9", 24.080, 78.080],
    ["M9", 24.080, 81.580],
    ["M9", 24.080, 85.080],
    ["M9", 24.080, 88.580],
    ["M9", 24.080, 92.080],
    ["M9", 18.080, 128.080],
    ["M9", 18.080, 131.580],
    ["M9", 18.080, 135.080],
    ["M9", 18.080, 138.580],
    ["M9", 18.080, 142.080],
    ["M9", 21.080, 128.080],
    ["M9", 21.080, 131.580],
    ["M9", 21.080, 135.080],
    ["M9", 21.080, 138.580],
    ["M9", 21.080, 142.080],
    ["M9", 24.080, 128.080],
    ["M9", 24.080, 131.580],
    ["M9", 24.080, 135.080],
    ["M9", 24.080, 138.580],
    ["M9", 24.080, 142.080],
    ["M9", 18.080, 178.080],
    ["M9", 18.080, 181.580],
    ["M9", 18.080, 185.080],
    ["M9", 18.080, 188.580],
    ["M9", 18.080, 192.080],
    ["M9", 21.080, 178.080],
    ["M9", 21.080, 181.580],
    ["M9", 21.080, 185.080],
    ["M9", 21.080, 188.580],
    ["M9", 21.080, 192.080],
    ["M9", 24.080, 178.080],
    ["M9", 24.080, 181.580],
    ["M9", 24.080, 185.080],
    ["M9", 24.080, 188.580],
    ["M9", 24.080, 192.080],
    ["M9", 18.080, 228.080],
    ["M9", 18.080, 231.580],
    ["M9", 18.080, 235.080],
    ["M9", 18.080, 238.580],
    ["M9", 18.080, 242.080],
    ["M9", 21.080, 228.080],
    ["M9", 21.080, 231.580],
    ["M9", 21.080, 235.080],
    ["M9", 21.080, 238.580],
    ["M9", 21.080, 242.080],
    ["M9", 24.080, 228.080],
    ["M9", 24.080, 231.580],
    ["M9", 24.080, 235.080],
    ["M9", 24.080, 238.580],
    ["M9", 24.080, 242.080],
    ["M9", 18.080, 278.080],
    ["M9", 18.080, 281.580],
    ["M9", 18.080, 285.080],
    ["M9", 18.080, 288.580],
    ["M9", 18.080, 292.080],
    ["M9", 21.080, 278.080],
    ["M9", 21.080, 281.580],
    ["M9", 21.080, 285.080],
    ["M9", 21.080, 288.580],
    ["M9", 21.080, 292.080],
    ["M9", 24.080, 278.080],
    ["M9", 24.080, 281.580],
    ["M9", 24.080, 285.080],
    ["M9", 24.080, 288.580],
    ["M9", 24.080, 292.080],
    ["M9", 18.080, 328.080],
    ["M9", 18.080, 331.580],
    ["M9", 18.080, 335.080],
    ["M9", 18.080, 338.580],
    ["M9", 18.080, 342.080],
    ["M9", 21.080, 328.080],
    ["M9", 21.080, 331.580],
    ["M9", 21.080, 335.080],
    ["M9", 21.080, 338.580],
    ["M9", 21.080, 342.080],
    ["M9", 24.080, 328.080],
    ["M9", 24.080, 331.580],
    ["M9", 24.080, 335.080],
    ["M9", 24.080, 338.580],
    ["M9", 24.080, 342.080],
    ["M9", 68.080, 28.080],
    ["M9", 68.080, 31.580],
    ["M9", 68.080, 35.080],
    ["M9", 68.080, 38.580],
    ["M9", 68.080, 42.080],
    ["M9", 71.080, 28.080],
    ["M9", 71.080, 31.580],
    ["M9", 71.080, 35.080],
    ["M9", 71.080, 38.580],
    ["M9", 71.080, 42.080],
    ["M9", 74.080, 28.080],
    ["M9", 74.080, 31.580],
    ["M9", 74.080, 35.080],
    ["M9", 74.080, 38.580],
    ["M9", 74.080, 42.080],
    ["M9", 68.080, 78.080],
    ["M9", 68.080, 81.580],
    ["M9", 68.080, 85.080],
    ["M9", 68.080, 88.580],
    ["M9", 68.080, 92.080],
    ["M9", 71.080, 78.080],
    ["M9", 71.080, 81.580],
    ["M9", 71.080, 85.080],
    ["M9", 71.080, 88.580],
    ["M9", 71.080, 92.080],
    ["M9", 74.080, 78.080],
    ["M9", 74.080, 81.580],
    ["M9", 74.080, 85.080],
    ["M9", 74.080, 88.580],
    ["M9", 74.080, 92.080],
    ["M9", 68.080, 128.080],
    ["M9", 68.080, 131.580],
    ["M9", 68.080, 135.080],
    ["M9", 68.080, 138.580],
    ["M9", 68.080, 142.080],
    ["M9", 71.080, 128.080],
    ["M9", 71.080, 131.580],
    ["M9", 71.080, 135.080],
    ["M9", 71.080, 138.580],
    ["M9", 71.080, 142.080],
    ["M9", 74.080, 128.080],
    ["M9", 74.080, 131.580],
    ["M9", 74.080, 135.080],
    ["M9", 74.080, 138.580],
    ["M9", 74.080, 142.080],
    ["M9", 68.080, 178.080],
    ["M9", 68.080, 181.580],
    ["M9", 68.080, 185.080],
    ["M9", 68.080, 188.580],
    ["M9", 68.080, 192.080],
    ["M9", 71.080, 178.080],
    ["M9", 71.080, 181.580],
    ["M9", 71.080, 185.080],
    ["M9", 71.080, 188.580],
    ["M9", 71.080, 192.080],
    ["M9", 74.080, 178.080],
    ["M9", 74.080, 181.580],
    ["M9", 74.080, 185.080],
    ["M9", 74.080, 188.580],
    ["M9", 74.080, 192.080],
    ["M9", 68.080, 228.080],
    ["M9", 68.080, 231.580],
    ["M9", 68.080, 235.080],
    ["M9", 68.080, 238.580],
    ["M9", 68.080, 242.080],
    ["M9", 71.080, 228.080],
    ["M9", 71.080, 231.580],
    ["M9", 71.080, 235.080],
    ["M9", 71.080, 238.580],
    ["M9", 71.080, 242.080],
    ["M9", 74.080, 228.080],
    ["M9", 74.080, 231.580],
    ["M9", 74.080, 235.080],
    ["M9", 74.080, 238.580],
    ["M9", 74.080, 242.080],
    ["M9", 68.080, 278.080],
    ["M9", 68.080, 281.580],
    ["M9", 68.080, 285.080],
    ["M9", 68.080, 288.580],
    ["M9", 68.080, 292.080],
    ["M9", 71.080, 278.080],
    ["M9", 71.080, 281.580],
    ["M9", 71.080, 285.080],
    ["M9", 71.080, 288.580],
    ["M9", 71.080, 292.080],
    ["M9", 74.080, 278.080],
    ["M9", 74.080, 281.580],
    ["M9", 74.080, 285.080],
    ["M9", 74.080, 288.580],
    ["M9", 74.080, 292.080],
    ["M9", 68.080, 328.080],
    ["M9", 68.080, 331.580],
    ["M9", 68.080, 335.080],
    ["M9", 68.080, 338.580],
    ["M9", 68.080, 342.080],
    ["M9", 71.080, 328.080],
    ["M9", 71.080, 331.580],
    ["M9", 71.080, 335.080],
    ["M9", 71.080, 338.580],
    ["M9", 71.080, 342.080],
    ["M9", 74.080, 328.080],
    ["M9", 74.080, 331.580],
    ["M9", 74.080, 335.080],
    ["M9", 74.080, 338.580],
    ["M9", 74.080, 342.080],
    ["M9", 118.080, 28.080],
    ["M9", 118.080, 31.580],
    ["M9", 118.080, 35.080],
    ["M9", 118.080, 38.580],
    ["M9", 118.080, 42.080],
    ["M9", 121.080, 28.080],
    ["M9", 121.080, 31.580],
    ["M9", 121.080, 35.080],
    ["M9", 121.080, 38.580],
    ["M9", 121.080, 42.080],
    ["M9", 124.080, 28.080],
    ["M9", 124.080, 31.580],
    ["M9", 124.080, 35.080],
    ["M9", 124.080, 38.580],
    ["M9", 124.080, 42.080],
    ["M9", 118.080, 78.080],
    ["M9", 118.080, 81.580],
    ["M9", 118.080, 85.080],
    ["M9", 118.080, 88.580],
    ["M9", 118.080, 92.080],
    ["M9", 121.080, 78.080],
    ["M9", 121.080, 81.580],
    ["M9", 121.080, 85.080],
    ["M9", 121.080, 88.580],
    ["M9", 121.080, 92.080],
    ["M9", 124.080, 78.080],
    ["M9", 124.080, 81.580],
    ["M9", 124.080, 85.080],
    ["M9", 124.080, 88.580],
    ["M9", 124.080, 92.080],
    ["M9", 118.080, 128.080],
    ["M9", 118.080, 131.580],
    ["M9", 118.080, 135.080],
    ["M9", 118.080, 138.580],
    ["M9", 118.080, 142.080],
    ["M9", 121.080, 128.080],
    ["M9", 121.080, 131.580],
    ["M9", 121.080, 135.080],
    ["M9", 121.080, 138.580],
    ["M9", 121.080, 142.080],
    ["M9", 124.080, 128.080],
    ["M9", 124.080, 131.580],
    ["M9", 124.080, 135.080],
    ["M9", 124.080, 138.580],
    ["M9", 124.080, 142.080],
    ["M9", 118.080, 178.080],
    ["M9", 118.080, 181.580],
    ["M9", 118.080, 185.080],
    ["M9", 118.080, 188.580],
    ["M9", 118.080, 192.080],
    ["M9", 121.080, 178.080],
    ["M9", 121.080, 181.580],
    ["M9", 121.080, 185.080],
    ["M9", 121.080, 188.580],
    ["M9", 121.080, 192.080],
    ["M9", 124.080, 178.080],
    ["M9", 124.080, 181.580],
    ["M9", 124.080, 185.080],
    ["M9", 124.080, 188.580],
    ["M9", 124.080, 192.080],
    ["M9", 118.080, 228.080],
    ["M9", 118.080, 231.580],
    ["M9", 118.080, 235.080],
    ["M9", 118.080, 238.580],
    ["M9", 118.080, 242.080],
    ["M9", 121.080, 228.080],
    ["M9", 121.080, 231.580],
    ["M9", 121.080, 235.080],
    ["M9", 121.080, 238.580],
    ["M9", 121.080, 242.080],
    ["M9", 124.080, 228.080],
    ["M9", 124.080, 231.580],
    ["M9", 124.080, 235.080],
    ["M9", 124.080, 238.580],
    ["M9", 124.080, 242.080],
    ["M9", 118.080, 278.080],
    ["M9", 118.080, 281.580],
    ["M9", 118.080, 285.080],
    ["M9", 118.080, 288.580],
    ["M9", 118.080, 292.080],
    ["M9", 121.080, 278.080],
    ["M9", 121.080, 281.580],
    ["M9", 121.080, 285.080],
    ["M9", 121.080, 288.580],
    ["M9", 121.080, 292.080],
    ["M9", 124.080, 278.080],
    ["M9", 124.080, 281.580],
    ["M9", 124.080, 285.080],
    ["M9", 124.080, 288.580],
    ["M9", 124.080, 292.080],
    ["M9", 118.080, 328.080],
    ["M9", 118.080, 331.580],
    ["M9", 118.080, 335.080],
    ["M9", 118.080, 338.580],
    ["M9", 118.080, 342.080],
    ["M9", 121.080, 328.080],
    ["M9", 121.080, 331.580],
    ["M9", 121.080, 335.080],
    ["M9", 121.080, 338.580],
    ["M9", 121.080, 342.080],
    ["M9", 124.080, 328.080],
    ["M9", 124.080, 331.580],
    ["M9", 124.080, 335.080],
    ["M9", 124.080, 338.580],
    ["M9", 124.080, 342.080],
    ["M9", 168.080, 28.080],
    ["M9", 168.080, 31.580],
    ["M9", 168.080, 35.080],
    ["M9", 168.080, 38.580],
    ["M9", 168.080, 42.080],
    ["M9", 171.080, 28.080],
    ["M9", 171.080, 31.580],
    ["M9", 171.080, 35.080],
    ["M9", 171.080, 38.580],
    ["M9", 171.080, 42.080],
    ["M9", 174.080, 28.080],
    ["M9", 174.080, 31.580],
    ["M9", 174.080, 35.080],
    ["M9", 174.080, 38.580],
    ["M9", 174.080, 42.080],
    ["M9", 168.080, 78.080],
    ["M9", 168.080, 81.580],
    ["M9", 168.080, 85.080],
    ["M9", 168.080, 88.580],
    ["M9", 168.080, 92.080],
    ["M9", 171.080, 78.080],
    ["M9", 171.080, 81.580],
    ["M9", 171.080, 85.080],
    ["M9", 171.080, 88.580],
    ["M9", 171.080, 92.080],
    ["M9", 174.080, 78.080],
    ["M9", 174.080, 81.580],
    ["M9", 174.080, 85.080],
    ["M9", 174.080, 88.580],
    ["M9", 174.080, 92.080],
    ["M9", 168.080, 128.080],
    ["M9", 168.080, 131.580],
    ["M9", 168.080, 135.080],
    ["M9", 168.080, 138.580],
    ["M9", 168.080, 142.080],
    ["M9", 171.080, 128.080],
    ["M9", 171.080, 131.580],
    ["M9", 171.080, 135.080],
    ["M9", 171.080, 138.580],
    ["M9", 171.080, 142.080],
    ["M9", 174.080, 128.080],
    ["M9", 174.080, 131.580],
    ["M9", 174.080, 135.080],
    ["M9", 174.080, 138.580],
    ["M9", 174.080, 142.080],
    ["M9", 168.080, 178.080],
    ["M9", 168.080, 181.580],
    ["M9", 168.080, 185.080],
    ["M9", 168.080, 188.580],
    ["M9", 168.080, 192.080],
    ["M9", 171.080, 178.080],
    ["M9", 171.080, 181.580],
    ["M9", 171.080, 185.080],
    ["M9", 171.080, 188.580],
    ["M9", 171.080, 192.080],
    ["M9", 174.080, 178.080],
    ["M9", 174.080, 181.580],
    ["M9", 174.080, 185.080],
    ["M9", 174.080, 188.580],
    ["M9", 174.080, 192.080],
    ["M9", 168.080, 228.080],
    ["M9", 168.080, 231.580],
    ["M9", 168.080, 235.080],
    ["M9", 168.080, 238.580],
    ["M9", 168.080, 242.080],
    ["M9", 171.080, 228.080],
    ["M9", 171.080, 231.580],
    ["M9", 171.080, 235.080],
    ["M9", 171.080, 238.580],
    ["M9", 171.080, 242.080],
    ["M9", 174.080, 228.080],
    ["M9", 174.080, 231.580],
    ["M9", 174.080, 235.080],
    ["M9", 174.080, 238.580],
    ["M9", 174.080, 242.080],
    ["M9", 168.080, 278.080],
    ["M9", 168.080, 281.580],
    ["M9", 168.080, 285.080],
    ["M9", 168.080, 288.580],
    ["M9", 168.080, 292.080],
    ["M9", 171.080, 278.080],
    ["M9", 171.080, 281.580],
    ["M9", 171.080, 285.080],
    ["M9", 171.080, 288.580],
    ["M9", 171.080, 292.080],
    ["M9", 174.080, 278.080],
    ["M9", 174.080, 281.580],
    ["M9", 174.080, 285.080],
    ["M9", 174.080, 288.580],
    ["M9", 174.080, 292.080],
    ["M9", 168.080, 328.080],
    ["M9", 168.080, 331.580],
    ["M9", 168.080, 335.080],
    ["M9", 168.080, 338.580],
    ["M9", 168.080, 342.080],
    ["M9", 171.080, 328.080],
    ["M9", 171.080, 331.580],
    ["M9", 171.080, 335.080],
    ["M9", 171.080, 338.580],
    ["M9", 171.080, 342.080],
    ["M9", 174.080, 328.080],
    ["M9", 174.080, 331.580],
    ["M9", 174.080, 335.080],
    ["M9", 174.080, 338.580],
    ["M9", 174.080, 342.080],
    ["M9", 218.080, 28.080],
    ["M9", 218.080, 31.580],
    ["M9", 218.080, 35.080],
    ["M9", 218.080, 38.580],
    ["M9", 218.080, 42.080],
    ["M9", 221.080, 28.080],
    ["M9", 221.080, 31.580],
    ["M9", 221.080, 35.080],
    ["M9", 221.080, 38.580],
    ["M9", 221.080, 42.080],
    ["M9", 224.080, 28.080],
    ["M9", 224.080, 31.580],
    ["M9", 224.080, 35.080],
    ["M9", 224.080, 38.580],
    ["M9", 224.080, 42.080],
    ["M9", 218.080, 78.080],
    ["M9", 218.080, 81.580],
    ["M9", 218.080, 85.080],
    ["M9", 218.080, 88.580],
    ["M9", 218.080, 92.080],
    ["M9", 221.080, 78.080],
    ["M9", 221.080, 81.580],
    ["M9", 221.080, 85.080],
    ["M9", 221.080, 88.580],
    ["M9", 221.080, 92.080],
    ["M9", 224.080, 78.080],
    ["M9", 224.080, 81.580],
    ["M9", 224.080, 85.080],
    ["M9", 224.080, 88.580],
    ["M9", 224.080, 92.080],
    ["M9", 218.080, 128.080],
    ["M9", 218.080, 131.580],
    ["M9", 218.080, 135.080],
    ["M9", 218.080, 138.580],
    ["M9", 218.080, 142.080],
    ["M9", 221.080, 128.080],
    ["M9", 221.080, 131.580],
    ["M9", 221.080, 135.080],
    ["M9", 221.080, 138.580],
    ["M9", 221.080, 142.080],
    ["M9", 224.080, 128.080],
    ["M9", 224.080, 131.580],
    ["M9", 224.080, 135.080],
    ["M9", 224.080, 138.580],
    ["M9", 224.080, 142.080],
    ["M9", 218.080, 178.080],
    ["M9", 218.080, 181.580],
    ["M9", 218.080, 185.080],
    ["M9", 218.080, 188.580],
    ["M9", 218.080, 192.080],
    ["M9", 221.080, 178.080],
    ["M9", 221.080, 181.580],
    ["M9", 221.080, 185.080],
    ["M9", 221.080, 188.580],
    ["M9", 221.080, 192.080],
    ["M9", 224.080, 178.080],
    ["M9", 224.080, 181.580],
    ["M9", 224.080, 185.080],
    ["M9", 224.080, 188.580],
    ["M9", 224.080, 192.080],
    ["M9", 268.080, 28.080],
    ["M9", 268.080, 31.580],
    ["M9", 268.080, 35.080],
    ["M9", 268.080, 38.580],
    ["M9", 268.080, 42.080],
    ["M9", 271.080, 28.080],
    ["M9", 271.080, 31.580],
    ["M9", 271.080, 35.080],
    ["M9", 271.080, 38.580],
    ["M9", 271.080, 42.080],
    ["M9", 274.080, 28.080],
    ["M9", 274.080, 31.580],
    ["M9", 274.080, 35.080],
    ["M9", 274.080, 38.580],
    ["M9", 274.080, 42.080],
    ["M9", 268.080, 78.080],
    ["M9", 268.080, 81.580],
    ["M9", 268.080, 85.080],
    ["M9", 268.080, 88.580],
    ["M9", 268.080, 92.080],
    ["M9", 271.080, 78.080],
    ["M9", 271.080, 81.580],
    ["M9", 271.080, 85.080],
    ["M9", 271.080, 88.580],
    ["M9", 271.080, 92.080],
    ["M9", 274.080, 78.080],
    ["M9", 274.080, 81.580],
    ["M9", 274.080, 85.080],
    ["M9", 274.080, 88.580],
    ["M9", 274.080, 92.080],
    ["M9", 268.080, 128.080],
    ["M9", 268.080, 131.580],
    ["M9", 268.080, 135.080],
    ["M9", 268.080, 138.580],
    ["M9", 268.080, 142.080],
    ["M9", 271.080, 128.080],
    ["M9", 271.080, 131.580],
    ["M9", 271.080, 135.080],
    ["M9", 271.080, 138.580],
    ["M9", 271.080, 142.080],
    ["M9", 274.080, 128.080],
    ["M9", 274.080, 131.580],
    ["M9", 274.080, 135.080],
    ["M9", 274.080, 138.580],
    ["M9", 274.080, 142.080],
    ["M9", 268.080, 178.080],
    ["M9", 268.080, 181.580],
    ["M9", 268.080, 185.080],
    ["M9", 268.080, 188.580],
    ["M9", 268.080, 192.080],
    ["M9", 271.080, 178.080],
    ["M9", 271.080, 181.580],
    ["M9", 271.080, 185.080],
    ["M9", 271.080, 188.580],
    ["M9", 271.080, 192.080],
    ["M9", 274.080, 178.080],
    ["M9", 274.080, 181.580],
    ["M9", 274.080, 185.080],
    ["M9", 274.080, 188.580],
    ["M9", 274.080, 192.080],
]
