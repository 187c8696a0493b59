# Bad input of the model check: the top's FF timing model, written in one session with both corners loaded

set top_corners {ss ff}
source flow/mlsd_top/setup.tcl

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
read_spef -corner ss $::env(CASE_SPEF_SS)
read_spef -corner ff $::env(CASE_SPEF_FF)
write_timing_model -corner ff -library_name mlsd_top_ff -cell_name mlsd_top $::env(CASE_MODEL)
