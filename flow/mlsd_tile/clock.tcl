# mlsd_tile clock tree, then setup and hold repair at SS and FF and legal placement

set tile_corners {ss ff}
source flow/mlsd_tile/setup.tcl

read_db $build_dir/3_place.odb
read_sdc $sdc_file
set_kit_rc
set_routing_layers -signal M2-M5 -clock M4-M5
unset_case_analysis [get_ports scan_en]

# tree
# The platform prices clock wires at 51 ohm/um, while the trunks route on M5 at about 19. The fast BUFx12f drives
# every level, which gave about 30 ps less insertion delay than BUFx12 and fewer buffers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -max_skew 15

# The port budgets count from the mean arrival at the registers, which the constraints read once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

# repair
# Hold is repaired with 10 ps in hand, because the tile's hold reads a few ps worse within the top than alone.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement -verbose

# insertion delay: the mean arrival at the registers, which the top takes off its tile clock pins
estimate_parasitics -placement
set insertion [open $build_dir/4_cts_insertion.txt w]
puts $insertion "corner mean_arrival_ps"
foreach corner $tile_corners {
    puts $insertion [format "%s %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
close $insertion

# timing at SS and FF
set report $build_dir/4_cts_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_clock_latency -scenes ss -digits 1 >> $report
report_clock_latency -scenes ff -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_cell_usage

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
