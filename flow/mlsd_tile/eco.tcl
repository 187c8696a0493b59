# mlsd_tile ECO on the routed database: last setup and hold misses at SS and FF on extracted wires.
# A clean route passes through unchanged.

set tile_corners {ss ff}
source flow/mlsd_tile/setup.tcl

read_db $build_dir/5_route.odb
set_kit_rc
set_routing_layers -signal M2-M5 -clock M4-M5

# timing on extracted wires
# The database is written first, because the extraction drops the router's patches from it. The margins are those of
# the earlier repairs, less the little that the extraction may still move.
write_db $build_dir/5_eco.odb
extract_wires $build_dir/5_route.spef $tile_corners

# The constraints are read on the extracted wires, so that the port budgets count from the register that sign-off
# picks as nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= 5 && $hold >= 5} {
    puts "eco: nothing to mend"
    exit
}

# repair
global_route -start_incremental
set before [net_pins]
repair_timing -setup -hold -setup_margin 10 -hold_margin 10
detailed_placement
check_placement -verbose

puts "eco: [unroute_changed_nets $before] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $build_dir/5_eco_drc.rpt
check_route_violations $build_dir/5_eco_drc.rpt

write_db $build_dir/5_eco.odb

extract_wires $build_dir/5_eco.spef $tile_corners
puts [format "after the eco: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
