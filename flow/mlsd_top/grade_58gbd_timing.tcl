# mlsd_top timing of one mode at one corner for the 58 GBd grade, as mode_timing.tcl with the SLVT cells' Liberty,
# each corner in a session of its own

set top_corners $::env(TIMING_CORNER)
source flow/mlsd_top/setup.tcl
source flow/lib/asap7_slvt.tcl

read_db $::env(TIMING_DB)
read_kit_slvt_liberty $top_corners
set_top_rc
# The parasitics come ahead of the constraints, which fix the port budgets' reference register from the clock
# arrivals as they are read.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set mode $::env(TIMING_MODE)
puts [format "%s %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $mode $top_corners \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_top_paths $::env(TIMING_REPORT) default
