# mlsd_top timing, in ps and fF, for the mode that the calling file sets (func, bypass or shift)

if {![info exists mode] || $mode ni {func bypass shift}} {
    error "mlsd_top.sdc: set mode to func, bypass or shift before sourcing it"
}

# core_clk
# Scan shifts both clocks at 200 MHz.
set core_period [expr {$mode eq "shift" ? 5000.0 : 903.5}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# pclk
set apb_period [expr {$mode eq "shift" ? 5000.0 : 10000.0}]
create_clock -name pclk -period $apb_period [get_ports pclk]

# both clocks
set_clock_uncertainty -setup 27 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "shift"} {
    # Shift holds scan_en and scan_mode high throughout, which opens every tile clock gate and hands the resets
    # to their pins.
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
} else {
    # Functional operation holds scan_en and scan_mode low, so the tile clock gates follow their enables and the
    # resets come from their synchronizers.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# bypass
if {$mode eq "bypass"} {
    # Bypass holds the synchronized BYPASS and its copy one edge later at 1, which turns the source select to the
    # slicer and holds the enables of the tiles' clock gates low, so the tile clocks are stopped. Sign-off sees only
    # leaf pins of the flat layout, so the case goes on the two flops' outputs, which are QN in every flop of the kit.
    set_case_analysis 0 [get_pins {u_regbank.u_bypass_sync.second_stage*/QN u_regbank.bypass_held*/QN}]
}

# drivers
# The FFE abuts the west edge and drives the samples with BUFx4. Every other input, the clocks among them, comes
# from a BUFx2. The top's timing views are written without them (timing_view), since a model would count the
# driving cell into every arc of its port, the clock's too, and the chip's own drivers would be counted twice.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {smp_data[*] smp_valid}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_clk core_rst_n pclk presetn psel penable pwrite paddr[*] pwdata[*] scan_en scan_mode scan_in[*]}]
}

# loads
# The decisions drive 4 fF, and the wire across the lane to the FEC is inside their budget. Every other output
# drives 2 fF.
set_load 4 [get_ports {dec_data[*] dec_valid}]
set_load 2 [get_ports {prdata[*] pready pslverr scan_out[*]}]

# Port budgets count from the mean clock arrival at the port registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# sample interface
set sample_inputs [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_outside -max 360 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs

# decision interface
set decision_outputs [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$core_outside -max 450 $decision_outputs
set_output_delay {*}$core_outside -min 0 $decision_outputs

# APB
# The bus keeps 4.5 ns of the 10 ns cycle outside each way, and the same share of the 5 ns shift cycle.
set apb_share [expr {0.45 * $apb_period}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max $apb_share $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_share $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# Every chain end keeps a tenth of its clock's period outside, which is 0.5 ns of the 5 ns shift cycle, where the
# tester drives and samples it. Chains 0 to 77 run on core_clk, chain 78 on pclk.
set core_chain_ends {}
for {set chain 0} {$chain < 78} {incr chain} {
    lappend core_chain_ends "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_chain_inputs [get_ports -filter "direction == input" $core_chain_ends]
set core_chain_outputs [get_ports -filter "direction == output" $core_chain_ends]
set_input_delay {*}$core_outside -max [expr {0.1 * $core_period}] $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max [expr {0.1 * $core_period}] $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$apb_outside -max [expr {0.1 * $apb_period}] [get_ports {scan_in[78]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[78]}]
set_output_delay {*}$apb_outside -max [expr {0.1 * $apb_period}] [get_ports {scan_out[78]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[78]}]

# resets
# core_rst_n and presetn are asynchronous. In func and bypass each reaches only the clear pins of its reset
# synchronizer, and the release is timed from the synchronizer's second stage as an ordinary path of the domain's
# clock. The one-cycle bound on each pin covers the assertion, and in shift (scan_mode high) every register of the
# domain, which takes its reset from the pin.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# core_rst_n has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
# presetn is bounded by one pclk cycle, as above
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# presetn has no hold relation to pclk
set_false_path -hold -from [get_ports presetn]

# crossings
# Every crossing between pclk and core_clk is in the register bank. It ends at the first stage of a two-flop
# synchronizer, or at a register that a four-phase handshake loads only after the data has stood still for two
# cycles of the receiving clock. Each is bounded by one core_clk cycle, which keeps its wires short and its data
# ahead of the request, and none has a hold relation, since the clocks are asynchronous.
set level_request [get_cells u_regbank.level_request*]
set level_request_sync [get_cells u_regbank.u_level_request_sync.first_stage*]
# level request into the core, synchronized
set_max_delay -ignore_clock_latency $core_period -from $level_request -to $level_request_sync
# level request, no hold relation
set_false_path -hold -from $level_request -to $level_request_sync

set apb_reset_sync [get_cells u_apb_reset_sync.second_stage*]
# The APB reset clears the level request asynchronously, and the clear reaches the core through the request's
# synchronizer, as the request does.
set_max_delay -ignore_clock_latency $core_period -from $apb_reset_sync -to $level_request_sync
# request clear, no hold relation
set_false_path -hold -from $apb_reset_sync -to $level_request_sync

set transfer [get_cells {u_regbank.transfer_levels* u_regbank.transfer_slicer* u_regbank.transfer_margin*}]
set core_levels [get_cells {u_regbank.lvl_data* u_regbank.slicer_threshold* u_regbank.margin_thresh*}]
# Levels and thresholds into the core. The transfer registers stand still from before the request rises until the
# acknowledge has come back, and the core loads them two core edges after the request.
set_max_delay -ignore_clock_latency $core_period -from $transfer -to $core_levels
# levels and thresholds, no hold relation
set_false_path -hold -from $transfer -to $core_levels

set level_acknowledge [get_cells u_regbank.level_acknowledge*]
set level_acknowledge_sync [get_cells u_regbank.u_level_acknowledge_sync.first_stage*]
# level acknowledge back to APB, synchronized
set_max_delay -ignore_clock_latency $core_period -from $level_acknowledge -to $level_acknowledge_sync
# level acknowledge, no hold relation
set_false_path -hold -from $level_acknowledge -to $level_acknowledge_sync

set core_ready [get_cells u_regbank.core_ready*]
set core_ready_sync [get_cells u_regbank.u_core_ready_sync.first_stage*]
# core ready flag to APB, synchronized
set_max_delay -ignore_clock_latency $core_period -from $core_ready -to $core_ready_sync
# core ready flag, no hold relation
set_false_path -hold -from $core_ready -to $core_ready_sync

set snap_request [get_cells u_regbank.snap_request*]
set snap_request_sync [get_cells u_regbank.u_snap_request_sync.first_stage*]
# snapshot request into the core, synchronized
set_max_delay -ignore_clock_latency $core_period -from $snap_request -to $snap_request_sync
# snapshot request, no hold relation
set_false_path -hold -from $snap_request -to $snap_request_sync

set snap_acknowledge [get_cells u_regbank.snap_acknowledge*]
set snap_acknowledge_sync [get_cells u_regbank.u_snap_acknowledge_sync.first_stage*]
# snapshot acknowledge back to APB, synchronized
set_max_delay -ignore_clock_latency $core_period -from $snap_acknowledge -to $snap_acknowledge_sync
# snapshot acknowledge, no hold relation
set_false_path -hold -from $snap_acknowledge -to $snap_acknowledge_sync

set hold [get_cells u_regbank.hold*]
set count [get_cells {u_regbank.count[*}]
# Counts back to APB. The hold register stands still from the core's acknowledge until the next request, and COUNT
# loads it two pclk edges after the acknowledge.
set_max_delay -ignore_clock_latency $core_period -from $hold -to $count
# counts, no hold relation
set_false_path -hold -from $hold -to $count

set bypass [get_cells {u_regbank.bypass$*}]
set bypass_sync [get_cells u_regbank.u_bypass_sync.first_stage*]
# CTRL.BYPASS into the core, synchronized
set_max_delay -ignore_clock_latency $core_period -from $bypass -to $bypass_sync
# CTRL.BYPASS, no hold relation
set_false_path -hold -from $bypass -to $bypass_sync

set source [get_cells u_assembler.dec_from_slicer*]
set source_sync [get_cells u_regbank.u_bypass_active_sync.first_stage*]
# the assembler's source back to STATUS.BYPASS_ACTIVE, synchronized
set_max_delay -ignore_clock_latency $core_period -from $source -to $source_sync
# assembler's source, no hold relation
set_false_path -hold -from $source -to $source_sync
