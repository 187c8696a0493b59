# mlsd_tile timing, in ps and fF; the mode is func unless SIGNOFF_MODE says shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "mlsd_tile has the modes func and shift, not $mode"
}

# core_clk
# The tile's clock port carries core_clk; scan shifts at 200 MHz.
if {$mode eq "shift"} {
    set period 5000.0
} else {
    set period 903.5
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
if {$mode eq "shift"} {
    # scan_en is held high for the whole shift, so only the chains are timed at 5 ns.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # scan_en is low in functional operation, so the scan inputs of the flops carry no functional path.
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Every input comes from a repeater or the clock gate in the top's channels, and every output drives a repeater there.
# The tile's timing views are written without the driving cell (timing_view), which a model would count into every
# arc of the port, so that the top's own driver is not counted twice.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# The window, level and threshold bits start at top registers across the die, up to 280 um from the tile, and the decisions
# and the flag end at the output register about 260 um away. The top gets 60% of the period for its clock-to-output and
# that wire, and the tile keeps 40% at each boundary, which its port registers need only in small part.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share [expr {0.6 * $period}]

# window, levels and threshold
set data_inputs [get_ports {win_data[*] lvl_data[*] margin_thresh[*]}]
set_input_delay {*}$outside -max $top_share $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# decisions and flag
set data_outputs [get_ports {dec_sym[*] low_margin}]
set_output_delay {*}$outside -max $top_share $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# scan chains
# The chains run through the top's channels from the south edge, with the same share of the period as the data.
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
