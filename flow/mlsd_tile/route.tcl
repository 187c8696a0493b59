# mlsd_tile routing on M2 to M5: global route, repair at SS and FF on its wires, detailed route

set tile_corners {ss ff}
source flow/mlsd_tile/setup.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_kit_rc
set_routing_layers -signal M2-M5 -clock M4-M5
unset_case_analysis [get_ports scan_en]

# global route
global_route -congestion_report_file $build_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
puts "global route: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# repair on the global routes
# Cells that the legalizer moves are routed again within the incremental session.
repair_timing -setup -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# detailed route
# Nothing may route above M5, where the top's straps and buses cross the tile.
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $build_dir/5_route_drc.rpt
check_route_violations $build_dir/5_route_drc.rpt

write_db $build_dir/5_route.odb
