# mlsd_top clock trees, the tile clock trim, then setup and hold repair at SS and FF and legal placement

set top_corners {ss ff}
source flow/mlsd_top/setup.tcl
source flow/mlsd_top/tile_clocks.tcl

read_db $build_dir/3_place.odb
read_sdc $sdc_file
set_top_rc
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports scan_en]

# trees
# core_clk enters at the notch's inner corner and feeds the hub's registers and the twelve tile clock gates, pclk
# comes up from the south edge to the register bank. The tile's view states its own insertion delay
# (max_clock_tree_path), and the tree is balanced against it, so each tile's gate is reached that much ahead of the
# hub's registers.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -max_skew 20

set ::clock_tree_built 1
estimate_parasitics -placement

# tile clock trim
set insertion [tile_insertion $::env(TILE_INSERTION)]
puts "tile insertion delay: $insertion"
puts "tile clocks from the tree, registers against the hub's mean:"
report_tile_clocks [tile_clock_offsets $insertion $top_corners]
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
puts "tile clock trim: [trim_tile_clocks $insertion $top_corners $trim_cells 5.0]"
detailed_placement
estimate_parasitics -placement
puts "tile clocks after the trim:"
report_tile_clocks [tile_clock_offsets $insertion $top_corners]

# The port budgets count from the register whose clock arrives nearest the mean, which the constraints pick as they
# are read. They are read again on the finished tree and its wires, or the flow and sign-off time the ports against
# different registers.
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

# repair
# Hold is repaired with 10 ps in hand at both corners, because the tile's own paths read a few ps worse in flat
# timing than through its view.
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement -verbose

# reports at SS and FF
estimate_parasitics -placement
set report $build_dir/4_cts_timing.rpt
report_clock_latency -digits 1 > $report
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -scenes ss -format end -group_path_count 100 -digits 1 >> $report
report_checks -path_delay min -scenes ff -format end -group_path_count 100 -digits 1 >> $report
puts "tile clocks after repair:"
report_tile_clocks [tile_clock_offsets $insertion $top_corners]
report_port_registers $top_corners
report_top_paths $build_dir/4_cts_paths.rpt $top_corners
foreach corner $top_corners {
    puts [format "%s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_top_cells

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
