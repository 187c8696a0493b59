# Synthesis of one level at the slow corner, LVT only.
# Words: top, netlist, constraints, report folder, then the RTL files.

lassign $argv top netlist sdc reports
set rtl [lrange $argv 4 end]

source flow/lib/asap7.tcl
set_thread_count $::env(FLOW_THREADS)
read_kit ss

# Hardened blocks come last, because the first Liberty file sets the time unit.
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach file $::env(SYNTH_MACRO_LIBS) {
        read_liberty $file
    }
}
set_kit_rc
set_dont_use $kit_dont_use

read_rtl -top $top {*}$rtl

# registers by name
# Sign-off pairs the netlist's registers with the RTL's, so none may be dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The scan outputs are tied low in the RTL. A tie cell for each lets the stitching script free every port alone.
set_tie_cells -per_port

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high

report_results > $reports/1_synth_results.txt
report_cell_usage > $reports/1_synth_cells.txt
report_estimate > $reports/1_synth_estimate.txt
report_checks -path_count 10 > $reports/1_synth_paths.txt
write_netlist $netlist
