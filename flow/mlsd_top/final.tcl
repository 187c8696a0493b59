# mlsd_top final database: fill, supplies, netlist, then timing at SS and FF on extracted wires

set top_corners {ss ff}
source flow/mlsd_top/setup.tcl
source flow/mlsd_top/tile_clocks.tcl

read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_top_rc
unset_case_analysis [get_ports scan_en]

# fill
filler_placement $kit_fillers
global_connect
check_placement -verbose

# The database and the DEF are written ahead of the extraction, which drops the router's patches. The netlist
# leaves the fill out.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $kit_fillers $build_dir/6_final.v

# utilization of the top's rows: its own cells and taps over the rows left beside the tiles, fill left out
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $micron / $micron}]
}
puts [format "utilization: cells and taps %.1f um2 over rows of %.1f um2, %.1f%%" \
    $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
report_top_cells

# timing on extracted wires
extract_wires $build_dir/6_final.spef $top_corners

# The constraints are read again on the extracted wires, which decide the port budgets' reference register. The
# hand-off constraints are those of func as the layout has them, before scan_en is freed.
read_sdc $sdc_file
write_sdc $build_dir/6_final.sdc
unset_case_analysis [get_ports scan_en]
set report $build_dir/6_final_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 >> $report
report_clock_latency -scenes ss -digits 1 >> $report
report_clock_latency -scenes ff -digits 1 >> $report
foreach corner $top_corners {
    puts [format "%s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout
puts "tile clocks, registers against the hub's mean:"
report_tile_clocks [tile_clock_offsets [tile_insertion $::env(TILE_INSERTION)] $top_corners]
report_port_registers $top_corners
report_top_paths $build_dir/6_final_paths.rpt $top_corners
report_cell_usage
