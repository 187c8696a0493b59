# mlsd_top ECO on the routed database: the tile clock trim and the last setup and hold misses at SS and FF, on
# extracted wires. A clean route whose timing holds passes through unchanged.

set top_corners {ss ff}
source flow/mlsd_top/setup.tcl
source flow/mlsd_top/tile_clocks.tcl

read_db $build_dir/5_route.odb
set_top_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# timing on extracted wires
# The database is written first, because the extraction drops the router's patches from it.
write_db $build_dir/5_eco.odb
extract_wires $build_dir/5_route.spef $top_corners

# The constraints are read on the extracted wires, so that the port budgets count from the register that sign-off
# picks as nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set insertion [tile_insertion $::env(TILE_INSERTION)]
puts "tile clocks on extracted wires:"
report_tile_clocks [tile_clock_offsets $insertion $top_corners]
foreach corner $top_corners {
    puts [format "%s routed: setup %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

set before [net_pins]

# tile clock trim
# The trim buffers are sized again on the extracted wires, which keep their values while a size is tried.
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set trim_before {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match tile_clock_trim_* [$inst getName]]} {
        lappend trim_before [$inst getName] [[$inst getMaster] getName]
    }
}
set trim_after {}
foreach {index cell} [trim_tile_clocks $insertion $top_corners $trim_cells 5.0 {}] {
    lappend trim_after tile_clock_trim_$index $cell
}
set trimmed [expr {[lsort -stride 2 $trim_before] ne [lsort -stride 2 $trim_after]}]
puts "tile clock trim: $trim_after"

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
# Sign-off's hold reads a few ps below the flow's at the sample ports, so hold is mended below 10 ps.
if {!$trimmed && $setup >= 5 && $hold >= 10} {
    puts "eco: nothing to mend"
    exit
}

# repair
# Hold is repaired to 15 ps, since the new wires of the repaired nets take back a few ps of it.
global_route -start_incremental
if {$setup < 5 || $hold < 10} {
    repair_timing -setup -hold -setup_margin 10 -hold_margin 15
}
detailed_placement
check_placement -verbose

puts "eco: [unroute_changed_nets $before] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/5_eco_drc.rpt
check_route_violations $build_dir/5_eco_drc.rpt

write_db $build_dir/5_eco.odb

extract_wires $build_dir/5_eco.spef $top_corners
foreach corner $top_corners {
    puts [format "%s after the eco: setup %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
puts "tile clocks after the eco:"
report_tile_clocks [tile_clock_offsets $insertion $top_corners]
