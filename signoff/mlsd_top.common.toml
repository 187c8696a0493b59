# mlsd_top sign-off settings that follow the implementation and hold for release 1.0, its ECOs and both grades:
# drivers and loads, scan, crossings and the drop sources

# A top with twelve tiles and about a million fill cells; every tool gets twice its time.
patience = 2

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

# APB inputs that the register bank ignores, as the interface specifies
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "address bits 1 and 0 are not decoded, and no register has a field above bit 7, so these write-data bits are ignored"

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

# The APB side's synchronized reset gates the level request on its way into the core's synchronizer.
[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.second_stage"]
modes = ["func", "bypass"]
reason = "the synchronized APB reset gates the level request into the core's request synchronizer, which keeps a request left from power-up away from the core while pclk has not run; in the core's domain it reaches that synchronizer's first stage alone"

# register bank
[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.level_request*"]
gated_by = ["u_apb_reset_sync.second_stage*"]
reason = "level request into the core; the APB side's synchronized reset gates it on its way without a clock, which keeps a request left from power-up away from the core while pclk has not run"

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
    ["M9", 38.580, 2.080],
    ["M9", 38.580, 6.080],
    ["M9", 38.580, 10.080],
    ["M9", 38.580, 14.080],
    ["M9", 38.580, 18.080],
    ["M9", 43.580, 2.080],
    ["M9", 43.580, 6.080],
    ["M9", 43.580, 10.080],
    ["M9", 43.580, 14.080],
    ["M9", 43.580, 18.080],
    ["M9", 48.580, 2.080],
    ["M9", 48.580, 6.080],
    ["M9", 48.580, 10.080],
    ["M9", 48.580, 14.080],
    ["M9", 48.580, 18.080],
    ["M9", 53.580, 2.080],
    ["M9", 53.580, 6.080],
    ["M9", 53.580, 10.080],
    ["M9", 53.580, 14.080],
    ["M9", 53.580, 18.080],
    ["M9", 38.580, 52.080],
    ["M9", 38.580, 56.080],
    ["M9", 38.580, 60.080],
    ["M9", 38.580, 64.080],
    ["M9", 38.580, 68.080],
    ["M9", 43.580, 52.080],
    ["M9", 43.580, 56.080],
    ["M9", 43.580, 60.080],
    ["M9", 43.580, 64.080],
    ["M9", 43.580, 68.080],
    ["M9", 48.580, 52.080],
    ["M9", 48.580, 56.080],
    ["M9", 48.580, 60.080],
    ["M9", 48.580, 64.080],
    ["M9", 48.580, 68.080],
    ["M9", 53.580, 52.080],
    ["M9", 53.580, 56.080],
    ["M9", 53.580, 60.080],
    ["M9", 53.580, 64.080],
    ["M9", 53.580, 68.080],
    ["M9", 38.580, 102.080],
    ["M9", 38.580, 106.080],
    ["M9", 38.580, 110.080],
    ["M9", 38.580, 114.080],
    ["M9", 38.580, 118.080],
    ["M9", 43.580, 102.080],
    ["M9", 43.580, 106.080],
    ["M9", 43.580, 110.080],
    ["M9", 43.580, 114.080],
    ["M9", 43.580, 118.080],
    ["M9", 48.580, 102.080],
    ["M9", 48.580, 106.080],
    ["M9", 48.580, 110.080],
    ["M9", 48.580, 114.080],
    ["M9", 48.580, 118.080],
    ["M9", 53.580, 102.080],
    ["M9", 53.580, 106.080],
    ["M9", 53.580, 110.080],
    ["M9", 53.580, 114.080],
    ["M9", 53.580, 118.080],
    ["M9", 38.580, 152.080],
    ["M9", 38.580, 156.080],
    ["M9", 38.580, 160.080],
    ["M9", 38.580, 164.080],
    ["M9", 38.580, 168.080],
    ["M9", 43.580, 152.080],
    ["M9", 43.580, 156.080],
    ["M9", 43.580, 160.080],
    ["M9", 43.580, 164.080],
    ["M9", 43.580, 168.080],
    ["M9", 48.580, 152.080],
    ["M9", 48.580, 156.080],
    ["M9", 48.580, 160.080],
    ["M9", 48.580, 164.080],
    ["M9", 48.580, 168.080],
    ["M9", 53.580, 152.080],
    ["M9", 53.580, 156.080],
    ["M9", 53.580, 160.080],
    ["M9", 53.580, 164.080],
    ["M9", 53.580, 168.080],
    ["M9", 38.580, 202.080],
    ["M9", 38.580, 206.080],
    ["M9", 38.580, 210.080],
    ["M9", 38.580, 214.080],
    ["M9", 38.580, 218.080],
    ["M9", 43.580, 202.080],
    ["M9", 43.580, 206.080],
    ["M9", 43.580, 210.080],
    ["M9", 43.580, 214.080],
    ["M9", 43.580, 218.080],
    ["M9", 48.580, 202.080],
    ["M9", 48.580, 206.080],
    ["M9", 48.580, 210.080],
    ["M9", 48.580, 214.080],
    ["M9", 48.580, 218.080],
    ["M9", 53.580, 202.080],
    ["M9", 53.580, 206.080],
    ["M9", 53.580, 210.080],
    ["M9", 53.580, 214.080],
    ["M9", 53.580, 218.080],
    ["M9", 38.580, 252.080],
    ["M9", 38.580, 256.080],
    ["M9", 38.580, 260.080],
    ["M9", 38.580, 264.080],
    ["M9", 38.580, 268.080],
    ["M9", 43.580, 252.080],
    ["M9", 43.580, 256.080],
    ["M9", 43.580, 260.080],
    ["M9", 43.580, 264.080],
    ["M9", 43.580, 268.080],
    ["M9", 48.580, 252.080],
    ["M9", 48.580, 256.080],
    ["M9", 48.580, 260.080],
    ["M9", 48.580, 264.080],
    ["M9", 48.580, 268.080],
    ["M9", 53.580, 252.080],
    ["M9", 53.580, 256.080],
    ["M9", 53.580, 260.080],
    ["M9", 53.580, 264.080],
    ["M9", 53.580, 268.080],
    ["M9", 38.580, 302.080],
    ["M9", 38.580, 306.080],
    ["M9", 38.580, 310.080],
    ["M9", 38.580, 314.080],
    ["M9", 38.580, 318.080],
    ["M9", 43.580, 302.080],
    ["M9", 43.580, 306.080],
    ["M9", 43.580, 310.080],
    ["M9", 43.580, 314.080],
    ["M9", 43.580, 318.080],
    ["M9", 48.580, 302.080],
    ["M9", 48.580, 306.080],
    ["M9", 48.580, 310.080],
    ["M9", 48.580, 314.080],
    ["M9", 48.580, 318.080],
    ["M9", 53.580, 302.080],
    ["M9", 53.580, 306.080],
    ["M9", 53.580, 310.080],
    ["M9", 53.580, 314.080],
    ["M9", 53.580, 318.080],
    ["M9", 88.580, 2.080],
    ["M9", 88.580, 6.080],
    ["M9", 88.580, 10.080],
    ["M9", 88.580, 14.080],
    ["M9", 88.580, 18.080],
    ["M9", 93.580, 2.080],
    ["M9", 93.580, 6.080],
    ["M9", 93.580, 10.080],
    ["M9", 93.580, 14.080],
    ["M9", 93.580, 18.080],
    ["M9", 98.580, 2.080],
    ["M9", 98.580, 6.080],
    ["M9", 98.580, 10.080],
    ["M9", 98.580, 14.080],
    ["M9", 98.580, 18.080],
    ["M9", 103.580, 2.080],
    ["M9", 103.580, 6.080],
    ["M9", 103.580, 10.080],
    ["M9", 103.580, 14.080],
    ["M9", 103.580, 18.080],
    ["M9", 88.580, 52.080],
    ["M9", 88.580, 56.080],
    ["M9", 88.580, 60.080],
    ["M9", 88.580, 64.080],
    ["M9", 88.580, 68.080],
    ["M9", 93.580, 52.080],
    ["M9", 93.580, 56.080],
    ["M9", 93.580, 60.080],
    ["M9", 93.580, 64.080],
    ["M9", 93.580, 68.080],
    ["M9", 98.580, 52.080],
    ["M9", 98.580, 56.080],
    ["M9", 98.580, 60.080],
    ["M9", 98.580, 64.080],
    ["M9", 98.580, 68.080],
    ["M9", 103.580, 52.080],
    ["M9", 103.580, 56.080],
    ["M9", 103.580, 60.080],
    ["M9", 103.580, 64.080],
    ["M9", 103.580, 68.080],
    ["M9", 88.580, 102.080],
    ["M9", 88.580, 106.080],
    ["M9", 88.580, 110.080],
    ["M9", 88.580, 114.080],
    ["M9", 88.580, 118.080],
    ["M9", 93.580, 102.080],
    ["M9", 93.580, 106.080],
    ["M9", 93.580, 110.080],
    ["M9", 93.580, 114.080],
    ["M9", 93.580, 118.080],
    ["M9", 98.580, 102.080],
    ["M9", 98.580, 106.080],
    ["M9", 98.580, 110.080],
    ["M9", 98.580, 114.080],
    ["M9", 98.580, 118.080],
    ["M9", 103.580, 102.080],
    ["M9", 103.580, 106.080],
    ["M9", 103.580, 110.080],
    ["M9", 103.580, 114.080],
    ["M9", 103.580, 118.080],
    ["M9", 88.580, 152.080],
    ["M9", 88.580, 156.080],
    ["M9", 88.580, 160.080],
    ["M9", 88.580, 164.080],
    ["M9", 88.580, 168.080],
    ["M9", 93.580, 152.080],
    ["M9", 93.580, 156.080],
    ["M9", 93.580, 160.080],
    ["M9", 93.580, 164.080],
    ["M9", 93.580, 168.080],
    ["M9", 98.580, 152.080],
    ["M9", 98.580, 156.080],
    ["M9", 98.580, 160.080],
    ["M9", 98.580, 164.080],
    ["M9", 98.580, 168.080],
    ["M9", 103.580, 152.080],
    ["M9", 103.580, 156.080],
    ["M9", 103.580, 160.080],
    ["M9", 103.580, 164.080],
    ["M9", 103.580, 168.080],
    ["M9", 88.580, 202.080],
    ["M9", 88.580, 206.080],
    ["M9", 88.580, 210.080],
    ["M9", 88.580, 214.080],
    ["M9", 88.580, 218.080],
    ["M9", 93.580, 202.080],
    ["M9", 93.580, 206.080],
    ["M9", 93.580, 210.080],
    ["M9", 93.580, 214.080],
    ["M9", 93.580, 218.080],
    ["M9", 98.580, 202.080],
    ["M9", 98.580, 206.080],
    ["M9", 98.580, 210.080],
    ["M9", 98.580, 214.080],
    ["M9", 98.580, 218.080],
    ["M9", 103.580, 202.080],
    ["M9", 103.580, 206.080],
    ["M9", 103.580, 210.080],
    ["M9", 103.580, 214.080],
    ["M9", 103.580, 218.080],
    ["M9", 88.580, 252.080],
    ["M9", 88.580, 256.080],
    ["M9", 88.580, 260.080],
    ["M9", 88.580, 264.080],
    ["M9", 88.580, 268.080],
    ["M9", 93.580, 252.080],
    ["M9", 93.580, 256.080],
    ["M9", 93.580, 260.080],
    ["M9", 93.580, 264.080],
    ["M9", 93.580, 268.080],
    ["M9", 98.580, 252.080],
    ["M9", 98.580, 256.080],
    ["M9", 98.580, 260.080],
    ["M9", 98.580, 264.080],
    ["M9", 98.580, 268.080],
    ["M9", 103.580, 252.080],
    ["M9", 103.580, 256.080],
    ["M9", 103.580, 260.080],
    ["M9", 103.580, 264.080],
    ["M9", 103.580, 268.080],
    ["M9", 88.580, 302.080],
    ["M9", 88.580, 306.080],
    ["M9", 88.580, 310.080],
    ["M9", 88.580, 314.080],
    ["M9", 88.580, 318.080],
    ["M9", 93.580, 302.080],
    ["M9", 93.580, 306.080],
    ["M9", 93.580, 310.080],
    ["M9", 93.580, 314.080],
    ["M9", 93.580, 318.080],
    ["M9", 98.580, 302.080],
    ["M9", 98.580, 306.080],
    ["M9", 98.580, 310.080],
    ["M9", 98.580, 314.080],
    ["M9", 98.580, 318.080],
    ["M9", 103.580, 302.080],
    ["M9", 103.580, 306.080],
    ["M9", 103.580, 310.080],
    ["M9", 103.580, 314.080],
    ["M9", 103.580, 318.080],
    ["M9", 138.580, 2.080],
    ["M9", 138.580, 6.080],
    ["M9", 138.580, 10.080],
    ["M9", 138.580, 14.080],
    ["M9", 138.580, 18.080],
    ["M9", 143.580, 2.080],
    ["M9", 143.580, 6.080],
    ["M9", 143.580, 10.080],
    ["M9", 143.580, 14.080],
    ["M9", 143.580, 18.080],
    ["M9", 148.580, 2.080],
    ["M9", 148.580, 6.080],
    ["M9", 148.580, 10.080],
    ["M9", 148.580, 14.080],
    ["M9", 148.580, 18.080],
    ["M9", 153.580, 2.080],
    ["M9", 153.580, 6.080],
    ["M9", 153.580, 10.080],
    ["M9", 153.580, 14.080],
    ["M9", 153.580, 18.080],
    ["M9", 138.580, 52.080],
    ["M9", 138.580, 56.080],
    ["M9", 138.580, 60.080],
    ["M9", 138.580, 64.080],
    ["M9", 138.580, 68.080],
    ["M9", 143.580, 52.080],
    ["M9", 143.580, 56.080],
    ["M9", 143.580, 60.080],
    ["M9", 143.580, 64.080],
    ["M9", 143.580, 68.080],
    ["M9", 148.580, 52.080],
    ["M9", 148.580, 56.080],
    ["M9", 148.580, 60.080],
    ["M9", 148.580, 64.080],
    ["M9", 148.580, 68.080],
    ["M9", 153.580, 52.080],
    ["M9", 153.580, 56.080],
    ["M9", 153.580, 60.080],
    ["M9", 153.580, 64.080],
    ["M9", 153.580, 68.080],
    ["M9", 138.580, 102.080],
    ["M9", 138.580, 106.080],
    ["M9", 138.580, 110.080],
    ["M9", 138.580, 114.080],
    ["M9", 138.580, 118.080],
    ["M9", 143.580, 102.080],
    ["M9", 143.580, 106.080],
    ["M9", 143.580, 110.080],
    ["M9", 143.580, 114.080],
    ["M9", 143.580, 118.080],
    ["M9", 148.580, 102.080],
    ["M9", 148.580, 106.080],
    ["M9", 148.580, 110.080],
    ["M9", 148.580, 114.080],
    ["M9", 148.580, 118.080],
    ["M9", 153.580, 102.080],
    ["M9", 153.580, 106.080],
    ["M9", 153.580, 110.080],
    ["M9", 153.580, 114.080],
    ["M9", 153.580, 118.080],
    ["M9", 138.580, 152.080],
    ["M9", 138.580, 156.080],
    ["M9", 138.580, 160.080],
    ["M9", 138.580, 164.080],
    ["M9", 138.580, 168.080],
    ["M9", 143.580, 152.080],
    ["M9", 143.580, 156.080],
    ["M9", 143.580, 160.080],
    ["M9", 143.580, 164.080],
    ["M9", 143.580, 168.080],
    ["M9", 148.580, 152.080],
    ["M9", 148.580, 156.080],
    ["M9", 148.580, 160.080],
    ["M9", 148.580, 164.080],
    ["M9", 148.580, 168.080],
    ["M9", 153.580, 152.080],
    ["M9", 153.580, 156.080],
    ["M9", 153.580, 160.080],
    ["M9", 153.580, 164.080],
    ["M9", 153.580, 168.080],
    ["M9", 138.580, 202.080],
    ["M9", 138.580, 206.080],
    ["M9", 138.580, 210.080],
    ["M9", 138.580, 214.080],
    ["M9", 138.580, 218.080],
    ["M9", 143.580, 202.080],
    ["M9", 143.580, 206.080],
    ["M9", 143.580, 210.080],
    ["M9", 143.580, 214.080],
    ["M9", 143.580, 218.080],
    ["M9", 148.580, 202.080],
    ["M9", 148.580, 206.080],
    ["M9", 148.580, 210.080],
    ["M9", 148.580, 214.080],
    ["M9", 148.580, 218.080],
    ["M9", 153.580, 202.080],
    ["M9", 153.580, 206.080],
    ["M9", 153.580, 210.080],
    ["M9", 153.580, 214.080],
    ["M9", 153.580, 218.080],
    ["M9", 138.580, 252.080],
    ["M9", 138.580, 256.080],
    ["M9", 138.580, 260.080],
    ["M9", 138.580, 264.080],
    ["M9", 138.580, 268.080],
    ["M9", 143.580, 252.080],
    ["M9", 143.580, 256.080],
    ["M9", 143.580, 260.080],
    ["M9", 143.580, 264.080],
    ["M9", 143.580, 268.080],
    ["M9", 148.580, 252.080],
    ["M9", 148.580, 256.080],
    ["M9", 148.580, 260.080],
    ["M9", 148.580, 264.080],
    ["M9", 148.580, 268.080],
    ["M9", 153.580, 252.080],
    ["M9", 153.580, 256.080],
    ["M9", 153.580, 260.080],
    ["M9", 153.580, 264.080],
    ["M9", 153.580, 268.080],
    ["M9", 138.580, 302.080],
    ["M9", 138.580, 306.080],
    ["M9", 138.580, 310.080],
    ["M9", 138.580, 314.080],
    ["M9", 138.580, 318.080],
    ["M9", 143.580, 302.080],
    ["M9", 143.580, 306.080],
    ["M9", 143.580, 310.080],
    ["M9", 143.580, 314.080],
    ["M9", 143.580, 318.080],
    ["M9", 148.580, 302.080],
    ["M9", 148.580, 306.080],
    ["M9", 148.580, 310.080],
    ["M9", 148.580, 314.080],
    ["M9", 148.580, 318.080],
    ["M9", 153.580, 302.080],
    ["M9", 153.580, 306.080],
    ["M9", 153.580, 310.080],
    ["M9", 153.580, 314.080],
    ["M9", 153.580, 318.080],
    ["M9", 188.580, 2.080],
    ["M9", 188.580, 6.080],
    ["M9", 188.580, 10.080],
    ["M9", 188.580, 14.080],
    ["M9", 188.580, 18.080],
    ["M9", 193.580, 2.080],
    ["M9", 193.580, 6.080],
    ["M9", 193.580, 10.080],
    ["M9", 193.580, 14.080],
    ["M9", 193.580, 18.080],
    ["M9", 198.580, 2.080],
    ["M9", 198.580, 6.080],
    ["M9", 198.580, 10.080],
    ["M9", 198.580, 14.080],
    ["M9", 198.580, 18.080],
    ["M9", 203.580, 2.080],
    ["M9", 203.580, 6.080],
    ["M9", 203.580, 10.080],
    ["M9", 203.580, 14.080],
    ["M9", 203.580, 18.080],
    ["M9", 188.580, 52.080],
    ["M9", 188.580, 56.080],
    ["M9", 188.580, 60.080],
    ["M9", 188.580, 64.080],
    ["M9", 188.580, 68.080],
    ["M9", 193.580, 52.080],
    ["M9", 193.580, 56.080],
    ["M9", 193.580, 60.080],
    ["M9", 193.580, 64.080],
    ["M9", 193.580, 68.080],
    ["M9", 198.580, 52.080],
    ["M9", 198.580, 56.080],
    ["M9", 198.580, 60.080],
    ["M9", 198.580, 64.080],
    ["M9", 198.580, 68.080],
    ["M9", 203.580, 52.080],
    ["M9", 203.580, 56.080],
    ["M9", 203.580, 60.080],
    ["M9", 203.580, 64.080],
    ["M9", 203.580, 68.080],
    ["M9", 188.580, 102.080],
    ["M9", 188.580, 106.080],
    ["M9", 188.580, 110.080],
    ["M9", 188.580, 114.080],
    ["M9", 188.580, 118.080],
    ["M9", 193.580, 102.080],
    ["M9", 193.580, 106.080],
    ["M9", 193.580, 110.080],
    ["M9", 193.580, 114.080],
    ["M9", 193.580, 118.080],
    ["M9", 198.580, 102.080],
    ["M9", 198.580, 106.080],
    ["M9", 198.580, 110.080],
    ["M9", 198.580, 114.080],
    ["M9", 198.580, 118.080],
    ["M9", 203.580, 102.080],
    ["M9", 203.580, 106.080],
    ["M9", 203.580, 110.080],
    ["M9", 203.580, 114.080],
    ["M9", 203.580, 118.080],
    ["M9", 188.580, 152.080],
    ["M9", 188.580, 156.080],
    ["M9", 188.580, 160.080],
    ["M9", 188.580, 164.080],
    ["M9", 188.580, 168.080],
    ["M9", 193.580, 152.080],
    ["M9", 193.580, 156.080],
    ["M9", 193.580, 160.080],
    ["M9", 193.580, 164.080],
    ["M9", 193.580, 168.080],
    ["M9", 198.580, 152.080],
    ["M9", 198.580, 156.080],
    ["M9", 198.580, 160.080],
    ["M9", 198.580, 164.080],
    ["M9", 198.580, 168.080],
    ["M9", 203.580, 152.080],
    ["M9", 203.580, 156.080],
    ["M9", 203.580, 160.080],
    ["M9", 203.580, 164.080],
    ["M9", 203.580, 168.080],
    ["M9", 188.580, 202.080],
    ["M9", 188.580, 206.080],
    ["M9", 188.580, 210.080],
    ["M9", 188.580, 214.080],
    ["M9", 188.580, 218.080],
    ["M9", 193.580, 202.080],
    ["M9", 193.580, 206.080],
    ["M9", 193.580, 210.080],
    ["M9", 193.580, 214.080],
    ["M9", 193.580, 218.080],
    ["M9", 198.580, 202.080],
    ["M9", 198.580, 206.080],
    ["M9", 198.580, 210.080],
    ["M9", 198.580, 214.080],
    ["M9", 198.580, 218.080],
    ["M9", 203.580, 202.080],
    ["M9", 203.580, 206.080],
    ["M9", 203.580, 210.080],
    ["M9", 203.580, 214.080],
    ["M9", 203.580, 218.080],
    ["M9", 188.580, 252.080],
    ["M9", 188.580, 256.080],
    ["M9", 188.580, 260.080],
    ["M9", 188.580, 264.080],
    ["M9", 188.580, 268.080],
    ["M9", 193.580, 252.080],
    ["M9", 193.580, 256.080],
    ["M9", 193.580, 260.080],
    ["M9", 193.580, 264.080],
    ["M9", 193.580, 268.080],
    ["M9", 198.580, 252.080],
    ["M9", 198.580, 256.080],
    ["M9", 198.580, 260.080],
    ["M9", 198.580, 264.080],
    ["M9", 198.580, 268.080],
    ["M9", 203.580, 252.080],
    ["M9", 203.580, 256.080],
    ["M9", 203.580, 260.080],
    ["M9", 203.580, 264.080],
    ["M9", 203.580, 268.080],
    ["M9", 188.580, 302.080],
    ["M9", 188.580, 306.080],
    ["M9", 188.580, 310.080],
    ["M9", 188.580, 314.080],
    ["M9", 188.580, 318.080],
    ["M9", 193.580, 302.080],
    ["M9", 193.580, 306.080],
    ["M9", 193.580, 310.080],
    ["M9", 193.580, 314.080],
    ["M9", 193.580, 318.080],
    ["M9", 198.580, 302.080],
    ["M9", 198.580, 306.080],
    ["M9", 198.580, 310.080],
    ["M9", 198.580, 314.080],
    ["M9", 198.580, 318.080],
    ["M9", 203.580, 302.080],
    ["M9", 203.580, 306.080],
    ["M9", 203.580, 310.080],
    ["M9", 203.580, 314.080],
    ["M9", 203.580, 318.080],
    ["M9", 238.580, 2.080],
    ["M9", 238.580, 6.080],
    ["M9", 238.580, 10.080],
    ["M9", 238.580, 14.080],
    ["M9", 238.580, 18.080],
    ["M9", 243.580, 2.080],
    ["M9", 243.580, 6.080],
    ["M9", 243.580, 10.080],
    ["M9", 243.580, 14.080],
    ["M9", 243.580, 18.080],
    ["M9", 248.580, 2.080],
    ["M9", 248.580, 6.080],
    ["M9", 248.580, 10.080],
    ["M9", 248.580, 14.080],
    ["M9", 248.580, 18.080],
    ["M9", 253.580, 2.080],
    ["M9", 253.580, 6.080],
    ["M9", 253.580, 10.080],
    ["M9", 253.580, 14.080],
    ["M9", 253.580, 18.080],
    ["M9", 238.580, 52.080],
    ["M9", 238.580, 56.080],
    ["M9", 238.580, 60.080],
    ["M9", 238.580, 64.080],
    ["M9", 238.580, 68.080],
    ["M9", 243.580, 52.080],
    ["M9", 243.580, 56.080],
    ["M9", 243.580, 60.080],
    ["M9", 243.580, 64.080],
    ["M9", 243.580, 68.080],
    ["M9", 248.580, 52.080],
    ["M9", 248.580, 56.080],
    ["M9", 248.580, 60.080],
    ["M9", 248.580, 64.080],
    ["M9", 248.580, 68.080],
    ["M9", 253.580, 52.080],
    ["M9", 253.580, 56.080],
    ["M9", 253.580, 60.080],
    ["M9", 253.580, 64.080],
    ["M9", 253.580, 68.080],
    ["M9", 238.580, 102.080],
    ["M9", 238.580, 106.080],
    ["M9", 238.580, 110.080],
    ["M9", 238.580, 114.080],
    ["M9", 238.580, 118.080],
    ["M9", 243.580, 102.080],
    ["M9", 243.580, 106.080],
    ["M9", 243.580, 110.080],
    ["M9", 243.580, 114.080],
    ["M9", 243.580, 118.080],
    ["M9", 248.580, 102.080],
    ["M9", 248.580, 106.080],
    ["M9", 248.580, 110.080],
    ["M9", 248.580, 114.080],
    ["M9", 248.580, 118.080],
    ["M9", 253.580, 102.080],
    ["M9", 253.580, 106.080],
    ["M9", 253.580, 110.080],
    ["M9", 253.580, 114.080],
    ["M9", 253.580, 118.080],
    ["M9", 238.580, 152.080],
    ["M9", 238.580, 156.080],
    ["M9", 238.580, 160.080],
    ["M9", 238.580, 164.080],
    ["M9", 238.580, 168.080],
    ["M9", 243.580, 152.080],
    ["M9", 243.580, 156.080],
    ["M9", 243.580, 160.080],
    ["M9", 243.580, 164.080],
    ["M9", 243.580, 168.080],
    ["M9", 248.580, 152.080],
    ["M9", 248.580, 156.080],
    ["M9", 248.580, 160.080],
    ["M9", 248.580, 164.080],
    ["M9", 248.580, 168.080],
    ["M9", 253.580, 152.080],
    ["M9", 253.580, 156.080],
    ["M9", 253.580, 160.080],
    ["M9", 253.580, 164.080],
    ["M9", 253.580, 168.080],
    ["M9", 288.580, 2.080],
    ["M9", 288.580, 6.080],
    ["M9", 288.580, 10.080],
    ["M9", 288.580, 14.080],
    ["M9", 288.580, 18.080],
    ["M9", 293.580, 2.080],
    ["M9", 293.580, 6.080],
    ["M9", 293.580, 10.080],
    ["M9", 293.580, 14.080],
    ["M9", 293.580, 18.080],
    ["M9", 298.580, 2.080],
    ["M9", 298.580, 6.080],
    ["M9", 298.580, 10.080],
    ["M9", 298.580, 14.080],
    ["M9", 298.580, 18.080],
    ["M9", 303.580, 2.080],
    ["M9", 303.580, 6.080],
    ["M9", 303.580, 10.080],
    ["M9", 303.580, 14.080],
    ["M9", 303.580, 18.080],
    ["M9", 288.580, 52.080],
    ["M9", 288.580, 56.080],
    ["M9", 288.580, 60.080],
    ["M9", 288.580, 64.080],
    ["M9", 288.580, 68.080],
    ["M9", 293.580, 52.080],
    ["M9", 293.580, 56.080],
    ["M9", 293.580, 60.080],
    ["M9", 293.580, 64.080],
    ["M9", 293.580, 68.080],
    ["M9", 298.580, 52.080],
    ["M9", 298.580, 56.080],
    ["M9", 298.580, 60.080],
    ["M9", 298.580, 64.080],
    ["M9", 298.580, 68.080],
    ["M9", 303.580, 52.080],
    ["M9", 303.580, 56.080],
    ["M9", 303.580, 60.080],
    ["M9", 303.580, 64.080],
    ["M9", 303.580, 68.080],
    ["M9", 288.580, 102.080],
    ["M9", 288.580, 106.080],
    ["M9", 288.580, 110.080],
    ["M9", 288.580, 114.080],
    ["M9", 288.580, 118.080],
    ["M9", 293.580, 102.080],
    ["M9", 293.580, 106.080],
    ["M9", 293.580, 110.080],
    ["M9", 293.580, 114.080],
    ["M9", 293.580, 118.080],
    ["M9", 298.580, 102.080],
    ["M9", 298.580, 106.080],
    ["M9", 298.580, 110.080],
    ["M9", 298.580, 114.080],
    ["M9", 298.580, 118.080],
    ["M9", 303.580, 102.080],
    ["M9", 303.580, 106.080],
    ["M9", 303.580, 110.080],
    ["M9", 303.580, 114.080],
    ["M9", 303.580, 118.080],
    ["M9", 288.580, 152.080],
    ["M9", 288.580, 156.080],
    ["M9", 288.580, 160.080],
    ["M9", 288.580, 164.080],
    ["M9", 288.580, 168.080],
    ["M9", 293.580, 152.080],
    ["M9", 293.580, 156.080],
    ["M9", 293.580, 160.080],
    ["M9", 293.580, 164.080],
    ["M9", 293.580, 168.080],
    ["M9", 298.580, 152.080],
    ["M9", 298.580, 156.080],
    ["M9", 298.580, 160.080],
    ["M9", 298.580, 164.080],
    ["M9", 298.580, 168.080],
    ["M9", 303.580, 152.080],
    ["M9", 303.580, 156.080],
    ["M9", 303.580, 160.080],
    ["M9", 303.580, 164.080],
    ["M9", 303.580, 168.080],
]
sources.VSS = [
    ["M9", 13.580, 27.080],
    ["M9", 13.580, 31.080],
    ["M9", 13.580, 35.080],
    ["M9", 13.580, 39.080],
    ["M9", 13.580, 43.080],
    ["M9", 18.580, 27.080],
    ["M9", 18.580, 31.080],
    ["M9", 18.580, 35.080],
    ["M9", 18.580, 39.080],
    ["M9", 18.580, 43.080],
    ["M9", 23.580, 27.080],
    ["M9", 23.580, 31.080],
    ["M9", 23.580, 35.080],
    ["M9", 23.580, 39.080],
    ["M9", 23.580, 43.080],
    ["M9", 28.580, 27.080],
    ["M9", 28.580, 31.080],
    ["M9", 28.580, 35.080],
    ["M9", 28.580, 39.080],
    ["M9", 28.580, 43.080],
    ["M9", 13.580, 77.080],
    ["M9", 13.580, 81.080],
    ["M9", 13.580, 85.080],
    ["M9", 13.580, 89.080],
    ["M9", 13.580, 93.080],
    ["M9", 18.580, 77.080],
    ["M9", 18.580, 81.080],
    ["M9", 18.580, 85.080],
    ["M9", 18.580, 89.080],
    ["M9", 18.580, 93.080],
    ["M9", 23.580, 77.080],
    ["M9", 23.580, 81.080],
    ["M9", 23.580, 85.080],
    ["M9", 23.580, 89.080],
    ["M9", 23.580, 93.080],
    ["M9", 28.580, 77.080],
    ["M9", 28.580, 81.080],
    ["M9", 28.580, 85.080],
    ["M9", 28.580, 89.080],
    ["M9", 28.580, 93.080],
    ["M9", 13.580, 127.080],
    ["M9", 13.580, 131.080],
    ["M9", 13.580, 135.080],
    ["M9", 13.580, 139.080],
    ["M9", 13.580, 143.080],
    ["M9", 18.580, 127.080],
    ["M9", 18.580, 131.080],
    ["M9", 18.580, 135.080],
    ["M9", 18.580, 139.080],
    ["M9", 18.580, 143.080],
    ["M9", 23.580, 127.080],
    ["M9", 23.580, 131.080],
    ["M9", 23.580, 135.080],
    ["M9", 23.580, 139.080],
    ["M9", 23.580, 143.080],
    ["M9", 28.580, 127.080],
    ["M9", 28.580, 131.080],
    ["M9", 28.580, 135.080],
    ["M9", 28.580, 139.080],
    ["M9", 28.580, 143.080],
    ["M9", 13.580, 177.080],
    ["M9", 13.580, 181.080],
    ["M9", 13.580, 185.080],
    ["M9", 13.580, 189.080],
    ["M9", 13.580, 193.080],
    ["M9", 18.580, 177.080],
    ["M9", 18.580, 181.080],
    ["M9", 18.580, 185.080],
    ["M9", 18.580, 189.080],
    ["M9", 18.580, 193.080],
    ["M9", 23.580, 177.080],
    ["M9", 23.580, 181.080],
    ["M9", 23.580, 185.080],
    ["M9", 23.580, 189.080],
    ["M9", 23.580, 193.080],
    ["M9", 28.580, 177.080],
    ["M9", 28.580, 181.080],
    ["M9", 28.580, 185.080],
    ["M9", 28.580, 189.080],
    ["M9", 28.580, 193.080],
    ["M9", 13.580, 227.080],
    ["M9", 13.580, 231.080],
    ["M9", 13.580, 235.080],
    ["M9", 13.580, 239.080],
    ["M9", 13.580, 243.080],
    ["M9", 18.580, 227.080],
    ["M9", 18.580, 231.080],
    ["M9", 18.580, 235.080],
    ["M9", 18.580, 239.080],
    ["M9", 18.580, 243.080],
    ["M9", 23.580, 227.080],
    ["M9", 23.580, 231.080],
    ["M9", 23.580, 235.080],
    ["M9", 23.580, 239.080],
    ["M9", 23.580, 243.080],
    ["M9", 28.580, 227.080],
    ["M9", 28.580, 231.080],
    ["M9", 28.580, 235.080],
    ["M9", 28.580, 239.080],
    ["M9", 28.580, 243.080],
    ["M9", 13.580, 277.080],
    ["M9", 13.580, 281.080],
    ["M9", 13.580, 285.080],
    ["M9", 13.580, 289.080],
    ["M9", 13.580, 293.080],
    ["M9", 18.580, 277.080],
    ["M9", 18.580, 281.080],
    ["M9", 18.580, 285.080],
    ["M9", 18.580, 289.080],
    ["M9", 18.580, 293.080],
    ["M9", 23.580, 277.080],
    ["M9", 23.580, 281.080],
    ["M9", 23.580, 285.080],
    ["M9", 23.580, 289.080],
    ["M9", 23.580, 293.080],
    ["M9", 28.580, 277.080],
    ["M9", 28.580, 281.080],
    ["M9", 28.580, 285.080],
    ["M9", 28.580, 289.080],
    ["M9", 28.580, 293.080],
    ["M9", 13.580, 327.080],
    ["M9", 13.580, 331.080],
    ["M9", 13.580, 335.080],
    ["M9", 13.580, 339.080],
    ["M9", 13.580, 343.080],
    ["M9", 18.580, 327.080],
    ["M9", 18.580, 331.080],
    ["M9", 18.580, 335.080],
    ["M9", 18.580, 339.080],
    ["M9", 18.580, 343.080],
    ["M9", 23.580, 327.080],
    ["M9", 23.580, 331.080],
    ["M9", 23.580, 335.080],
    ["M9", 23.580, 339.080],
    ["M9", 23.580, 343.080],
    ["M9", 28.580, 327.080],
    ["M9", 28.580, 331.080],
    ["M9", 28.580, 335.080],
    ["M9", 28.580, 339.080],
    ["M9", 28.580, 343.080],
    ["M9", 63.580, 27.080],
    ["M9", 63.580, 31.080],
    ["M9", 63.580, 35.080],
    ["M9", 63.580, 39.080],
    ["M9", 63.580, 43.080],
    ["M9", 68.580, 27.080],
    ["M9", 68.580, 31.080],
    ["M9", 68.580, 35.080],
    ["M9", 68.580, 39.080],
    ["M9", 68.580, 43.080],
    ["M9", 73.580, 27.080],
    ["M9", 73.580, 31.080],
    ["M9", 73.580, 35.080],
    ["M9", 73.580, 39.080],
    ["M9", 73.580, 43.080],
    ["M9", 78.580, 27.080],
    ["M9", 78.580, 31.080],
    ["M9", 78.580, 35.080],
    ["M9", 78.580, 39.080],
    ["M9", 78.580, 43.080],
    ["M9", 63.580, 77.080],
    ["M9", 63.580, 81.080],
    ["M9", 63.580, 85.080],
    ["M9", 63.580, 89.080],
    ["M9", 63.580, 93.080],
    ["M9", 68.580, 77.080],
    ["M9", 68.580, 81.080],
    ["M9", 68.580, 85.080],
    ["M9", 68.580, 89.080],
    ["M9", 68.580, 93.080],
    ["M9", 73.580, 77.080],
    ["M9", 73.580, 81.080],
    ["M9", 73.580, 85.080],
    ["M9", 73.580, 89.080],
    ["M9", 73.580, 93.080],
    ["M9", 78.580, 77.080],
    ["M9", 78.580, 81.080],
    ["M9", 78.580, 85.080],
    ["M9", 78.580, 89.080],
    ["M9", 78.580, 93.080],
    ["M9", 63.580, 127.080],
    ["M9", 63.580, 131.080],
    ["M9", 63.580, 135.080],
    ["M9", 63.580, 139.080],
    ["M9", 63.580, 143.080],
    ["M9", 68.580, 127.080],
    ["M9", 68.580, 131.080],
    ["M9", 68.580, 135.080],
    ["M9", 68.580, 139.080],
    ["M9", 68.580, 143.080],
    ["M9", 73.580, 127.080],
    ["M9", 73.580, 131.080],
    ["M9", 73.580, 135.080],
    ["M9", 73.580, 139.080],
    ["M9", 73.580, 143.080],
    ["M9", 78.580, 127.080],
    ["M9", 78.580, 131.080],
    ["M9", 78.580, 135.080],
    ["M9", 78.580, 139.080],
    ["M9", 78.580, 143.080],
    ["M9", 63.580, 177.080],
    ["M9", 63.580, 181.080],
    ["M9", 63.580, 185.080],
    ["M9", 63.580, 189.080],
    ["M9", 63.580, 193.080],
    ["M9", 68.580, 177.080],
    ["M9", 68.580, 181.080],
    ["M9", 68.580, 185.080],
    ["M9", 68.580, 189.080],
    ["M9", 68.580, 193.080],
    ["M9", 73.580, 177.080],
    ["M9", 73.580, 181.080],
    ["M9", 73.580, 185.080],
    ["M9", 73.580, 189.080],
    ["M9", 73.580, 193.080],
    ["M9", 78.580, 177.080],
    ["M9", 78.580, 181.080],
    ["M9", 78.580, 185.080],
    ["M9", 78.580, 189.080],
    ["M9", 78.580, 193.080],
    ["M9", 63.580, 227.080],
    ["M9", 63.580, 231.080],
    ["M9", 63.580, 235.080],
    ["M9", 63.580, 239.080],
    ["M9", 63.580, 243.080],
    ["M9", 68.580, 227.080],
    ["M9", 68.580, 231.080],
    ["M9", 68.580, 235.080],
    ["M9", 68.580, 239.080],
    ["M9", 68.580, 243.080],
    ["M9", 73.580, 227.080],
    ["M9", 73.580, 231.080],
    ["M9", 73.580, 235.080],
    ["M9", 73.580, 239.080],
    ["M9", 73.580, 243.080],
    ["M9", 78.580, 227.080],
    ["M9", 78.580, 231.080],
    ["M9", 78.580, 235.080],
    ["M9", 78.580, 239.080],
    ["M9", 78.580, 243.080],
    ["M9", 63.580, 277.080],
    ["M9", 63.580, 281.080],
    ["M9", 63.580, 285.080],
    ["M9", 63.580, 289.080],
    ["M9", 63.580, 293.080],
    ["M9", 68.580, 277.080],
    ["M9", 68.580, 281.080],
    ["M9", 68.580, 285.080],
    ["M9", 68.580, 289.080],
    ["M9", 68.580, 293.080],
    ["M9", 73.580, 277.080],
    ["M9", 73.580, 281.080],
    ["M9", 73.580, 285.080],
    ["M9", 73.580, 289.080],
    ["M9", 73.580, 293.080],
    ["M9", 78.580, 277.080],
    ["M9", 78.580, 281.080],
    ["M9", 78.580, 285.080],
    ["M9", 78.580, 289.080],
    ["M9", 78.580, 293.080],
    ["M9", 63.580, 327.080],
    ["M9", 63.580, 331.080],
    ["M9", 63.580, 335.080],
    ["M9", 63.580, 339.080],
    ["M9", 63.580, 343.080],
    ["M9", 68.580, 327.080],
    ["M9", 68.580, 331.080],
    ["M9", 68.580, 335.080],
    ["M9", 68.580, 339.080],
    ["M9", 68.580, 343.080],
    ["M9", 73.580, 327.080],
    ["M9", 73.580, 331.080],
    ["M9", 73.580, 335.080],
    ["M9", 73.580, 339.080],
    ["M9", 73.580, 343.080],
    ["M9", 78.580, 327.080],
    ["M9", 78.580, 331.080],
    ["M9", 78.580, 335.080],
    ["M9", 78.580, 339.080],
    ["M9", 78.580, 343.080],
    ["M9", 113.580, 27.080],
    ["M9", 113.580, 31.080],
    ["M9", 113.580, 35.080],
    ["M9", 113.580, 39.080],
    ["M9", 113.580, 43.080],
    ["M9", 118.580, 27.080],
    ["M9", 118.580, 31.080],
    ["M9", 118.580, 35.080],
    ["M9", 118.580, 39.080],
    ["M9", 118.580, 43.080],
    ["M9", 123.580, 27.080],
    ["M9", 123.580, 31.080],
    ["M9", 123.580, 35.080],
    ["M9", 123.580, 39.080],
    ["M9", 123.580, 43.080],
    ["M9", 128.580, 27.080],
    ["M9", 128.580, 31.080],
    ["M9", 128.580, 35.080],
    ["M9", 128.580, 39.080],
    ["M9", 128.580, 43.080],
    ["M9", 113.580, 77.080],
    ["M9", 113.580, 81.080],
    ["M9", 113.580, 85.080],
    ["M9", 113.580, 89.080],
    ["M9", 113.580, 93.080],
    ["M9", 118.580, 77.080],
    ["M9", 118.580, 81.080],
    ["M9", 118.580, 85.080],
    ["M9", 118.580, 89.080],
    ["M9", 118.580, 93.080],
    ["M9", 123.580, 77.080],
    ["M9", 123.580, 81.080],
    ["M9", 123.580, 85.080],
    ["M9", 123.580, 89.080],
    ["M9", 123.580, 93.080],
    ["M9", 128.580, 77.080],
    ["M9", 128.580, 81.080],
    ["M9", 128.580, 85.080],
    ["M9", 128.580, 89.080],
    ["M9", 128.580, 93.080],
    ["M9", 113.580, 127.080],
    ["M9", 113.580, 131.080],
    ["M9", 113.580, 135.080],
    ["M9", 113.580, 139.080],
    ["M9", 113.580, 143.080],
    ["M9", 118.580, 127.080],
    ["M9", 118.580, 131.080],
    ["M9", 118.580, 135.080],
    ["M9", 118.580, 139.080],
    ["M9", 118.580, 143.080],
    ["M9", 123.580, 127.080],
    ["M9", 123.580, 131.080],
    ["M9", 123.580, 135.080],
    ["M9", 123.580, 139.080],
    ["M9", 123.580, 143.080],
    ["M9", 128.580, 127.080],
    ["M9", 128.580, 131.080],
    ["M9", 128.580, 135.080],
    ["M9", 128.580, 139.080],
    ["M9", 128.580, 143.080],
    ["M9", 113.580, 177.080],
    ["M9", 113.580, 181.080],
    ["M9", 113.580, 185.080],
    ["M9", 113.580, 189.080],
    ["M9", 113.580, 193.080],
    ["M9", 118.580, 177.080],
    ["M9", 118.580, 181.080],
    ["M9", 118.580, 185.080],
    ["M9", 118.580, 189.080],
    ["M9", 118.580, 193.080],
    ["M9", 123.580, 177.080],
    ["M9", 123.580, 181.080],
    ["M9", 123.580, 185.080],
    ["M9", 123.580, 189.080],
    ["M9", 123.580, 193.080],
    ["M9", 128.580, 177.080],
    ["M9", 128.580, 181.080],
    ["M9", 128.580, 185.080],
    ["M9", 128.580, 189.080],
    ["M9", 128.580, 193.080],
    ["M9", 113.580, 227.080],
    ["M9", 113.580, 231.080],
    ["M9", 113.580, 235.080],
    ["M9", 113.580, 239.080],
    ["M9", 113.580, 243.080],
    ["M9", 118.580, 227.080],
    ["M9", 118.580, 231.080],
    ["M9", 118.580, 235.080],
    ["M9", 118.580, 239.080],
    ["M9", 118.580, 243.080],
    ["M9", 123.580, 227.080],
    ["M9", 123.580, 231.080],
    ["M9", 123.580, 235.080],
    ["M9", 123.580, 239.080],
    ["M9", 123.580, 243.080],
    ["M9", 128.580, 227.080],
    ["M9", 128.580, 231.080],
    ["M9", 128.580, 235.080],
    ["M9", 128.580, 239.080],
    ["M9", 128.580, 243.080],
    ["M9", 113.580, 277.080],
    ["M9", 113.580, 281.080],
    ["M9", 113.580, 285.080],
    ["M9", 113.580, 289.080],
    ["M9", 113.580, 293.080],
    ["M9", 118.580, 277.080],
    ["M9", 118.580, 281.080],
    ["M9", 118.580, 285.080],
    ["M9", 118.580, 289.080],
    ["M9", 118.580, 293.080],
    ["M9", 123.580, 277.080],
    ["M9", 123.580, 281.080],
    ["M9", 123.580, 285.080],
    ["M9", 123.580, 289.080],
    ["M9", 123.580, 293.080],
    ["M9", 128.580, 277.080],
    ["M9", 128.580, 281.080],
    ["M9", 128.580, 285.080],
    ["M9", 128.580, 289.080],
    ["M9", 128.580, 293.080],
    ["M9", 113.580, 327.080],
    ["M9", 113.580, 331.080],
    ["M9", 113.580, 335.080],
    ["M9", 113.580, 339.080],
    ["M9", 113.580, 343.080],
    ["M9", 118.580, 327.080],
    ["M9", 118.580, 331.080],
    ["M9", 118.580, 335.080],
    ["M9", 118.580, 339.080],
    ["M9", 118.580, 343.080],
    ["M9", 123.580, 327.080],
    ["M9", 123.580, 331.080],
    ["M9", 123.580, 335.080],
    ["M9", 123.580, 339.080],
    ["M9", 123.580, 343.080],
    ["M9", 128.580, 327.080],
    ["M9", 128.580, 331.080],
    ["M9", 128.580, 335.080],
    ["M9", 128.580, 339.080],
    ["M9", 128.580, 343.080],
    ["M9", 163.580, 27.080],
    ["M9", 163.580, 31.080],
    ["M9", 163.580, 35.080],
    ["M9", 163.580, 39.080],
    ["M9", 163.580, 43.080],
    ["M9", 168.580, 27.080],
    ["M9", 168.580, 31.080],
    ["M9", 168.580, 35.080],
    ["M9", 168.580, 39.080],
    ["M9", 168.580, 43.080],
    ["M9", 173.580, 27.080],
    ["M9", 173.580, 31.080],
    ["M9", 173.580, 35.080],
    ["M9", 173.580, 39.080],
    ["M9", 173.580, 43.080],
    ["M9", 178.580, 27.080],
    ["M9", 178.580, 31.080],
    ["M9", 178.580, 35.080],
    ["M9", 178.580, 39.080],
    ["M9", 178.580, 43.080],
    ["M9", 163.580, 77.080],
    ["M9", 163.580, 81.080],
    ["M9", 163.580, 85.080],
    ["M9", 163.580, 89.080],
    ["M9", 163.580, 93.080],
    ["M9", 168.580, 77.080],
    ["M9", 168.580, 81.080],
    ["M9", 168.580, 85.080],
    ["M9", 168.580, 89.080],
    ["M9", 168.580, 93.080],
    ["M9", 173.580, 77.080],
    ["M9", 173.580, 81.080],
    ["M9", 173.580, 85.080],
    ["M9", 173.580, 89.080],
    ["M9", 173.580, 93.080],
    ["M9", 178.580, 77.080],
    ["M9", 178.580, 81.080],
    ["M9", 178.580, 85.080],
    ["M9", 178.580, 89.080],
    ["M9", 178.580, 93.080],
    ["M9", 163.580, 127.080],
    ["M9", 163.580, 131.080],
    ["M9", 163.580, 135.080],
    ["M9", 163.580, 139.080],
    ["M9", 163.580, 143.080],
    ["M9", 168.580, 127.080],
    ["M9", 168.580, 131.080],
    ["M9", 168.580, 135.080],
    ["M9", 168.580, 139.080],
    ["M9", 168.580, 143.080],
    ["M9", 173.580, 127.080],
    ["M9", 173.580, 131.080],
    ["M9", 173.580, 135.080],
    ["M9", 173.580, 139.080],
    ["M9", 173.580, 143.080],
    ["M9", 178.580, 127.080],
    ["M9", 178.580, 131.080],
    ["M9", 178.580, 135.080],
    ["M9", 178.580, 139.080],
    ["M9", 178.580, 143.080],
    ["M9", 163.580, 177.080],
    ["M9", 163.580, 181.080],
    ["M9", 163.580, 185.080],
    ["M9", 163.580, 189.080],
    ["M9", 163.580, 193.080],
    ["M9", 168.580, 177.080],
    ["M9", 168.580, 181.080],
    ["M9", 168.580, 185.080],
    ["M9", 168.580, 189.080],
    ["M9", 168.580, 193.080],
    ["M9", 173.580, 177.080],
    ["M9", 173.580, 181.080],
    ["M9", 173.580, 185.080],
    ["M9", 173.580, 189.080],
    ["M9", 173.580, 193.080],
    ["M9", 178.580, 177.080],
    ["M9", 178.580, 181.080],
    ["M9", 178.580, 185.080],
    ["M9", 178.580, 189.080],
    ["M9", 178.580, 193.080],
    ["M9", 163.580, 227.080],
    ["M9", 163.580, 231.080],
    ["M9", 163.580, 235.080],
    ["M9", 163.580, 239.080],
    ["M9", 163.580, 243.080],
    ["M9", 168.580, 227.080],
    ["M9", 168.580, 231.080],
    ["M9", 168.580, 235.080],
    ["M9", 168.580, 239.080],
    ["M9", 168.580, 243.080],
    ["M9", 173.580, 227.080],
    ["M9", 173.580, 231.080],
    ["M9", 173.580, 235.080],
    ["M9", 173.580, 239.080],
    ["M9", 173.580, 243.080],
    ["M9", 178.580, 227.080],
    ["M9", 178.580, 231.080],
    ["M9", 178.580, 235.080],
    ["M9", 178.580, 239.080],
    ["M9", 178.580, 243.080],
    ["M9", 163.580, 277.080],
    ["M9", 163.580, 281.080],
    ["M9", 163.580, 285.080],
    ["M9", 163.580, 289.080],
    ["M9", 163.580, 293.080],
    ["M9", 168.580, 277.080],
    ["M9", 168.580, 281.080],
    ["M9", 168.580, 285.080],
    ["M9", 168.580, 289.080],
    ["M9", 168.580, 293.080],
    ["M9", 173.580, 277.080],
    ["M9", 173.580, 281.080],
    ["M9", 173.580, 285.080],
    ["M9", 173.580, 289.080],
    ["M9", 173.580, 293.080],
    ["M9", 178.580, 277.080],
    ["M9", 178.580, 281.080],
    ["M9", 178.580, 285.080],
    ["M9", 178.580, 289.080],
    ["M9", 178.580, 293.080],
    ["M9", 163.580, 327.080],
    ["M9", 163.580, 331.080],
    ["M9", 163.580, 335.080],
    ["M9", 163.580, 339.080],
    ["M9", 163.580, 343.080],
    ["M9", 168.580, 327.080],
    ["M9", 168.580, 331.080],
    ["M9", 168.580, 335.080],
    ["M9", 168.580, 339.080],
    ["M9", 168.580, 343.080],
    ["M9", 173.580, 327.080],
    ["M9", 173.580, 331.080],
    ["M9", 173.580, 335.080],
    ["M9", 173.580, 339.080],
    ["M9", 173.580, 343.080],
    ["M9", 178.580, 327.080],
    ["M9", 178.580, 331.080],
    ["M9", 178.580, 335.080],
    ["M9", 178.580, 339.080],
    ["M9", 178.580, 343.080],
    ["M9", 213.580, 27.080],
    ["M9", 213.580, 31.080],
    ["M9", 213.580, 35.080],
    ["M9", 213.580, 39.080],
    ["M9", 213.580, 43.080],
    ["M9", 218.580, 27.080],
    ["M9", 218.580, 31.080],
    ["M9", 218.580, 35.080],
    ["M9", 218.580, 39.080],
    ["M9", 218.580, 43.080],
    ["M9", 223.580, 27.080],
    ["M9", 223.580, 31.080],
    ["M9", 223.580, 35.080],
    ["M9", 223.580, 39.080],
    ["M9", 223.580, 43.080],
    ["M9", 228.580, 27.080],
    ["M9", 228.580, 31.080],
    ["M9", 228.580, 35.080],
    ["M9", 228.580, 39.080],
    ["M9", 228.580, 43.080],
    ["M9", 213.580, 77.080],
    ["M9", 213.580, 81.080],
    ["M9", 213.580, 85.080],
    ["M9", 213.580, 89.080],
    ["M9", 213.580, 93.080],
    ["M9", 218.580, 77.080],
    ["M9", 218.580, 81.080],
    ["M9", 218.580, 85.080],
    ["M9", 218.580, 89.080],
    ["M9", 218.580, 93.080],
    ["M9", 223.580, 77.080],
    ["M9", 223.580, 81.080],
    ["M9", 223.580, 85.080],
    ["M9", 223.580, 89.080],
    ["M9", 223.580, 93.080],
    ["M9", 228.580, 77.080],
    ["M9", 228.580, 81.080],
    ["M9", 228.580, 85.080],
    ["M9", 228.580, 89.080],
    ["M9", 228.580, 93.080],
    ["M9", 213.580, 127.080],
    ["M9", 213.580, 131.080],
    ["M9", 213.580, 135.080],
    ["M9", 213.580, 139.080],
    ["M9", 213.580, 143.080],
    ["M9", 218.580, 127.080],
    ["M9", 218.580, 131.080],
    ["M9", 218.580, 135.080],
    ["M9", 218.580, 139.080],
    ["M9", 218.580, 143.080],
    ["M9", 223.580, 127.080],
    ["M9", 223.580, 131.080],
    ["M9", 223.580, 135.080],
    ["M9", 223.580, 139.080],
    ["M9", 223.580, 143.080],
    ["M9", 228.580, 127.080],
    ["M9", 228.580, 131.080],
    ["M9", 228.580, 135.080],
    ["M9", 228.580, 139.080],
    ["M9", 228.580, 143.080],
    ["M9", 213.580, 177.080],
    ["M9", 213.580, 181.080],
    ["M9", 213.580, 185.080],
    ["M9", 213.580, 189.080],
    ["M9", 213.580, 193.080],
    ["M9", 218.580, 177.080],
    ["M9", 218.580, 181.080],
    ["M9", 218.580, 185.080],
    ["M9", 218.580, 189.080],
    ["M9", 218.580, 193.080],
    ["M9", 223.580, 177.080],
    ["M9", 223.580, 181.080],
    ["M9", 223.580, 185.080],
    ["M9", 223.580, 189.080],
    ["M9", 223.580, 193.080],
    ["M9", 228.580, 177.080],
    ["M9", 228.580, 181.080],
    ["M9", 228.580, 185.080],
    ["M9", 228.580, 189.080],
    ["M9", 228.580, 193.080],
    ["M9", 263.580, 27.080],
    ["M9", 263.580, 31.080],
    ["M9", 263.580, 35.080],
    ["M9", 263.580, 39.080],
    ["M9", 263.580, 43.080],
    ["M9", 268.580, 27.080],
    ["M9", 268.580, 31.080],
    ["M9", 268.580, 35.080],
    ["M9", 268.580, 39.080],
    ["M9", 268.580, 43.080],
    ["M9", 273.580, 27.080],
    ["M9", 273.580, 31.080],
    ["M9", 273.580, 35.080],
    ["M9", 273.580, 39.080],
    ["M9", 273.580, 43.080],
    ["M9", 278.580, 27.080],
    ["M9", 278.580, 31.080],
    ["M9", 278.580, 35.080],
    ["M9", 278.580, 39.080],
    ["M9", 278.580, 43.080],
    ["M9", 263.580, 77.080],
    ["M9", 263.580, 81.080],
    ["M9", 263.580, 85.080],
    ["M9", 263.580, 89.080],
    ["M9", 263.580, 93.080],
    ["M9", 268.580, 77.080],
    ["M9", 268.580, 81.080],
    ["M9", 268.580, 85.080],
    ["M9", 268.580, 89.080],
    ["M9", 268.580, 93.080],
    ["M9", 273.580, 77.080],
    ["M9", 273.580, 81.080],
    ["M9", 273.580, 85.080],
    ["M9", 273.580, 89.080],
    ["M9", 273.580, 93.080],
    ["M9", 278.580, 77.080],
    ["M9", 278.580, 81.080],
    ["M9", 278.580, 85.080],
    ["M9", 278.580, 89.080],
    ["M9", 278.580, 93.080],
    ["M9", 263.580, 127.080],
    ["M9", 263.580, 131.080],
    ["M9", 263.580, 135.080],
    ["M9", 263.580, 139.080],
    ["M9", 263.580, 143.080],
    ["M9", 268.580, 127.080],
    ["M9", 268.580, 131.080],
    ["M9", 268.580, 135.080],
    ["M9", 268.580, 139.080],
    ["M9", 268.580, 143.080],
    ["M9", 273.580, 127.080],
    ["M9", 273.580, 131.080],
    ["M9", 273.580, 135.080],
    ["M9", 273.580, 139.080],
    ["M9", 273.580, 143.080],
    ["M9", 278.580, 127.080],
    ["M9", 278.580, 131.080],
    ["M9", 278.580, 135.080],
    ["M9", 278.580, 139.080],
    ["M9", 278.580, 143.080],
    ["M9", 263.580, 177.080],
    ["M9", 263.580, 181.080],
    ["M9", 263.580, 185.080],
    ["M9", 263.580, 189.080],
    ["M9", 263.580, 193.080],
    ["M9", 268.580, 177.080],
    ["M9", 268.580, 181.080],
    ["M9", 268.580, 185.080],
    ["M9", 268.580, 189.080],
    ["M9", 268.580, 193.080],
    ["M9", 273.580, 177.080],
    ["M9", 273.580, 181.080],
    ["M9", 273.580, 185.080],
    ["M9", 273.580, 189.080],
    ["M9", 273.580, 193.080],
    ["M9", 278.580, 177.080],
    ["M9", 278.580, 181.080],
    ["M9", 278.580, 185.080],
    ["M9", 278.580, 189.080],
    ["M9", 278.580, 193.080],
]
