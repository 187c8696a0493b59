# mlsd_top constraints of one mode (HANDOFF_MODE) written out whole, to stand alone beside the hand-off views

set top_corners {ss ff}
source flow/mlsd_top/setup.tcl

read_db $build_dir/6_final.odb
read_spef -corner ss $::env(HANDOFF_SPEF_SS)
read_spef -corner ff $::env(HANDOFF_SPEF_FF)

# The port budgets are resolved on the extracted wires, with both corners loaded, so each clock's reference register
# is the one nearest the mean arrival at every corner.
set ::clock_tree_built 1
read_sdc constraints/mlsd_top/$::env(HANDOFF_MODE).sdc
set output $::env(HANDOFF_SDC)
write_sdc -no_timestamp $output.written

# The driving cells would be written against the slow corner's library, which a session of the fast corner lacks,
# so they name the cell alone.
set channel [open $output.written]
set text [read $channel]
close $channel
set channel [open $output w]
puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
close $channel
file delete $output.written
