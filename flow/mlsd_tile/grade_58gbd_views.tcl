# mlsd_tile views of the 58 GBd grade: the abstract and the timing view of one corner (VIEW_CORNER), each corner in
# a session of its own, as for the standard grade, with the SLVT cells' Liberty and the grade's constraints

set view_corner $::env(VIEW_CORNER)
set tile_corners $view_corner
source flow/mlsd_tile/setup.tcl
source flow/lib/asap7_slvt.tcl
set sdc_file constraints/mlsd_tile/mlsd_tile_58gbd.sdc

read_db $build_dir/6_final.odb
read_kit_slvt_liberty $tile_corners

# abstract, which must equal the standard tile's
if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/mlsd_tile.lef
}

# timing view, from constraints without the driving cell
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_file
set_kit_rc
unset_case_analysis [get_ports scan_en]
extract_wires $build_dir/views_$view_corner.spef $tile_corners
write_timing_model -library_name mlsd_tile_$view_corner -cell_name mlsd_tile $build_dir/mlsd_tile_$view_corner.lib
