# mlsd_tile ECO on the routed database: last setup and hold misses at SS and FF on extracted wires.
# A clean route passes through unchanged.

set tile_corners {ss ff}
source flow/mlsd_tile/setup.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_kit_rc
set_routing_layers -signal M2-M5 -clock M4-M5
unset_case_analysis [get_ports scan_en]

# timing on extracted wires
# The database is written first, because the extraction drops the router's patches from it. The margins are those of
# the earlier repairs, less the little that the extraction may still move.
write_db $build_dir/5_eco.odb
extract_wires $build_dir/5_route.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= 5 && $hold >= 5} {
    puts "eco: nothing to mend"
    exit
}

# pins of every signal net, to find the nets that the repair touches
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# repair
global_route -start_incremental
set before [net_pins]
repair_timing -setup -hold -setup_margin 10 -hold_margin 10
detailed_placement
check_placement -verbose

# Every net whose pins changed, moved or are new loses its wires, and the incremental route lays them again.
set block [ord::get_db_block]
set rerouted 0
dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $build_dir/5_eco_drc.rpt
check_route_violations $build_dir/5_eco_drc.rpt

write_db $build_dir/5_eco.odb

extract_wires $build_dir/5_eco.spef
puts [format "after the eco: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
