# mlsd_tile timing of one mode at one corner on a routed database and its parasitics, in a session of its own

set tile_corners $::env(TIMING_CORNER)
source flow/mlsd_tile/setup.tcl
source flow/lib/asap7_slvt.tcl

read_db $::env(TIMING_DB)
read_kit_slvt_liberty $tile_corners
set_kit_rc
# The parasitics come ahead of the constraints, which fix the port budgets' reference register from the clock
# arrivals as they are read.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
read_sdc $::env(TIMING_SDC)

puts [format "%s %s: setup %.1f ps (total %.1f, %d endpoints), hold %.1f ps (total %.1f, %d endpoints)" \
    $::env(TIMING_MODE) $tile_corners [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::endpoint_violation_count max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::endpoint_violation_count min]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT)
