# mlsd_top routing on M2 to M7: global route, repair at SS and FF on its wires, detailed route

set top_corners {ss ff}
source flow/mlsd_top/setup.tcl
source flow/mlsd_top/tile_clocks.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_top_rc
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports scan_en]

# global route
# M8 and M9 carry the grid alone. The tiles block M1 to M5 over their whole area, so the buses cross them on M6 and
# M7 and come down to the tile pins in the channels.
global_route -verbose -congestion_report_file $build_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
puts [format "global route: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# repair on the global routes
# The cells that the repair adds or the legalizer moves are routed again within the incremental session.
global_route -start_incremental
repair_timing -setup -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
foreach corner $top_corners {
    puts [format "%s after repair: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts "tile clocks on global routes:"
report_tile_clocks [tile_clock_offsets [tile_insertion $::env(TILE_INSERTION)] $top_corners]

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/5_route_drc.rpt
check_route_violations $build_dir/5_route_drc.rpt

write_db $build_dir/5_route.odb
