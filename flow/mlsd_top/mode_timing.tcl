# mlsd_top timing of one mode at one corner, on a routed database and its parasitics: the worst setup and hold of
# the whole top and of its own path groups. Each corner is timed in a session of its own.

set top_corners $::env(TIMING_CORNER)
source flow/mlsd_top/setup.tcl

read_db $::env(TIMING_DB)
set_top_rc
# The parasitics come ahead of the constraints, which fix the port budgets' reference register from the clock
# arrivals as they are read.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set mode $::env(TIMING_MODE)
puts [format "%s %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $mode $top_corners \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
# one corner is loaded, so its scene goes by the default name
report_top_paths $::env(TIMING_REPORT) default
