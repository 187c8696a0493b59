# mlsd_top hand-off views of the 58 GBd grade: the abstract, the parasitics and the timing model of one corner
# (VIEW_CORNER), as for the standard grade, timed with the grade's constraints, the SLVT cells' Liberty and the
# grade's tile views

set view_corner $::env(VIEW_CORNER)
set top_corners $view_corner
source flow/mlsd_top/setup.tcl
source flow/lib/asap7_slvt.tcl
set sdc_file constraints/mlsd_top/func_58gbd.sdc

read_db $build_dir/6_final.odb
read_kit_slvt_liberty $top_corners
set views $build_dir/views

# abstract
if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/mlsd_top.lef
}

# timing model, from constraints without the driving cells and with scan_en live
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
