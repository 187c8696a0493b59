# mlsd_tile final database: fill, supplies, then timing at SS and FF on extracted wires

set tile_corners {ss ff}
source flow/mlsd_tile/setup.tcl

read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_kit_rc
unset_case_analysis [get_ports scan_en]

# fill
filler_placement $kit_fillers
global_connect
check_placement -verbose

# The database and the DEF are written ahead of the extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# utilization: cells and taps over the core, fill left out
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    incr cell_count
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
puts [format "utilization: %d cells and taps, %.1f um2 over a core of %.1f um2, %.1f%%" \
    $cell_count $cell_area $core_area [expr {100 * $cell_area / $core_area}]]

# timing on extracted wires
extract_wires $build_dir/6_final.spef $tile_corners

# The constraints are read again on the extracted wires, which decide the port budgets' reference register.
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set report $build_dir/6_final_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 >> $report
report_clock_latency -scenes ss -digits 1 >> $report
report_clock_latency -scenes ff -digits 1 >> $report
foreach corner $tile_corners {
    puts [format "%s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout

# insertion delay: the mean arrival at the registers, which the top takes off its tile clock pins
set insertion [open $build_dir/6_final_insertion.txt w]
puts $insertion "corner mean_arrival_ps"
foreach corner $tile_corners {
    puts $insertion [format "%s %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
close $insertion
report_cell_usage
