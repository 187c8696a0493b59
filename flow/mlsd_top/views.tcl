# mlsd_top hand-off views: the LEF abstract, the parasitics and the timing model of one corner (VIEW_CORNER, ss or
# ff). Each corner is written in a session of its own, since with several corners loaded every view takes the slow
# corner's clock-to-output.

set view_corner $::env(VIEW_CORNER)
set top_corners $view_corner
source flow/mlsd_top/setup.tcl

read_db $build_dir/6_final.odb
set views $build_dir/views

# abstract
# The top draws on every layer from M1 to M9, so each is blocked over the die apart from the pins and bumps.
if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/mlsd_top.lef
}

# timing model
# The constraints are read without the driving cells. scan_en stays live, so the scan ports keep their arcs for the
# chip's shift mode.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_file
set_top_rc
unset_case_analysis [get_ports scan_en]
if {$view_corner eq "ss"} {
    extract_wires $views/mlsd_top.spef $top_corners
} else {
    extract_wires $build_dir/views_$view_corner.spef $top_corners
}
write_timing_model -library_name mlsd_top_$view_corner -cell_name mlsd_top $views/mlsd_top_$view_corner.lib
