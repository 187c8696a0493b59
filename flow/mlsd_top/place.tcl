# mlsd_top placement: global placement, the top's scan chains, repair of limits and setup, legal placement, then timing at SS

source flow/mlsd_top/setup.tcl
source flow/mlsd_top/chains.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
set_top_rc
set_routing_layers -signal M2-M7 -clock M2-M7

# The layout times scan_en as a live input, so repair buffers its loads and the shift paths stay in view.
# Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -routability_driven -density 0.45

# Chains of one clock each and at most 500 flops, stitched by location.
puts "scan chains on core_clk: [stitch_domain_chains core_clk 72 6 500 BUFx2_ASAP7_75t_L]"
puts "scan chain on pclk: [stitch_domain_chains pclk 78 1 500 BUFx2_ASAP7_75t_L]"
global_connect

# repair and legal placement
# Setup is repaired here with ideal clocks, because the longest wires of the top (chain ends at the south edge, the
# level bus to the far tiles) are known once the cells are placed and need repeaters that the tree then works around.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# The repairs lay buffers along each wire as if the tiles had rows, and legal placement moves those that land on a
# tile into the channels. A second round mends what the moves cost.
estimate_parasitics -placement
puts [format "after legal placement: setup %.1f ps" [sta::worst_slack -max]]
repair_timing -setup
detailed_placement
check_placement -verbose

# timing at SS
# Transport runs from the hub's registers to the tile windows, the decision hop from the tiles' decisions to the
# output register, and the port paths from and to the pins.
estimate_parasitics -placement
set report $build_dir/3_place_timing.rpt
set fields {slew cap fanout}
report_checks -to [get_pins u_tile_*/win_data*] -fields $fields -digits 1 > $report
report_checks -to [get_pins u_tile_*/lvl_data*] -fields $fields -digits 1 >> $report
report_checks -through [get_pins u_tile_*/dec_sym*] -fields $fields -digits 1 >> $report
report_checks -from [get_ports {smp_data[*] smp_valid}] -fields $fields -digits 1 >> $report
report_checks -to [get_ports {dec_data[*] dec_valid}] -fields $fields -digits 1 >> $report
report_checks -from [get_ports {psel penable pwrite paddr[*] pwdata[*]}] -fields $fields -digits 1 >> $report
report_checks -to [get_ports {prdata[*] pready pslverr}] -fields $fields -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -fields $fields -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 200 -digits 1 >> $report
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
