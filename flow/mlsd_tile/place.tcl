# mlsd_tile placement: slices, global placement, scan chains, repair and legal placement, then timing at SS

source flow/mlsd_tile/setup.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
set_kit_rc
set_routing_layers -signal M2-M5 -clock M2-M5

# The layout times scan_en as a live input, so repair buffers its 2,000 loads and the shift paths stay in view.
# Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# slice columns
source flow/mlsd_tile/slices.tcl

global_placement -timing_driven -routability_driven -density 0.70

# Six chains of at most 500 flops, stitched by location. The tile has no synchronizer, so no chain can end on one.
puts "scan chains: [stitch_scan_chains 6 500 BUFx2_ASAP7_75t_L]"
global_connect

# repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/3_place_timing.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 >> $build_dir/3_place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_cell_usage

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
