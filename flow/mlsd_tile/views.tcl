# mlsd_tile views for the top: the LEF abstract, and the timing view of one corner (VIEW_CORNER, ss or ff).
# Each corner is written in a session of its own, since with several corners loaded every view takes the slow
# corner's clock-to-output.

set view_corner $::env(VIEW_CORNER)
set tile_corners $view_corner
source flow/mlsd_tile/setup.tcl

read_db $build_dir/6_final.odb

# abstract
# Everything the tile draws lies on M1 to M5, so the abstract blocks those layers over the whole die, and the top
# reaches the pins at the north edge and crosses the tile on M6 and M7.
if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/mlsd_tile.lef
}

# timing view
# The model would count an input's driving cell into every arc of its port, the clock's too, so the constraints are
# read without one. scan_en stays live, so the scan ports keep their arcs for the top's shift mode.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_file
set_kit_rc
unset_case_analysis [get_ports scan_en]
extract_wires $build_dir/views_$view_corner.spef $tile_corners
write_timing_model -library_name mlsd_tile_$view_corner -cell_name mlsd_tile $build_dir/mlsd_tile_$view_corner.lib
