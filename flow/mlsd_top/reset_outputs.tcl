# Delay from presetn to the APB outputs that its assertion holds low, at SS in one mode, on a routed top and its
# parasitics. The path runs through the clear pins of the APB reset synchronizer in func and bypass, so the
# synchronizer's clear-to-output arcs are enabled here, which timing leaves out by default.

set top_corners ss
source flow/mlsd_top/setup.tcl
if {$::env(RESET_SLVT)} {
    source flow/lib/asap7_slvt.tcl
    read_kit_slvt_liberty $top_corners
}

read_db $::env(RESET_DB)
set_top_rc
read_spef $::env(RESET_SPEF)
set ::clock_tree_built 1
set sta_preset_clear_arcs_enabled 1
read_sdc $::env(RESET_SDC)

set path_ends [find_timing_paths -path_delay max -from [get_ports presetn] -to [get_ports {prdata[*] pready pslverr}] \
    -group_path_count 100 -endpoint_path_count 1]
if {[llength $path_ends] != 34} {
    error "[llength $path_ends] of the 34 APB outputs have a timed path from presetn"
}
set latest 0
set least ""
foreach path_end $path_ends {
    set latest [expr {max($latest, [$path_end data_arrival_time])}]
    if {$least eq "" || [$path_end slack] < $least} {
        set least [$path_end slack]
    }
}
puts [format "presetn to the APB outputs, %s at SS: 34 outputs, latest arrival %.1f ps, least slack %.1f ps" \
    $::env(RESET_MODE) [expr {$latest * 1e12}] [expr {$least * 1e12}]]
report_checks -path_delay max -from [get_ports presetn] -to [get_ports {prdata[*] pready pslverr}] -digits 1
