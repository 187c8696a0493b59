# Classes of the tile's failing setup paths at SS on a routed database and its parasitics: each endpoint below zero
# by the unit of its start and end register, with the cell and wire shares of its data path

set tile_corners ss
source flow/mlsd_tile/setup.tcl
source flow/lib/asap7_slvt.tcl

read_db $::env(TIMING_DB)
read_kit_slvt_liberty $tile_corners
set_kit_rc
# The parasitics come ahead of the constraints, which fix the port budgets' reference register from the clock
# arrivals as they are read.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# unit of a register: the step array and kind, or the merge
proc unit {name} {
    if {[regexp {^(forward|backward)_step\[\d+\]\.u_acs\.([a-z_]+)} $name -> array field]} {
        return "${array}_acs.$field"
    }
    if {[regexp {^u_merge\.([a-z_]+)} $name -> field]} {
        return "merge.$field"
    }
    return [lindex [split $name .] 0]
}

set classes {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set points [[$path_end path] pins]
    set start_name [get_full_name [$path_end startpoint]]
    set end_name [get_full_name [$path_end endpoint]]
    regsub {/[A-Z]+$} $start_name {} start_cell
    regsub {/[A-Z]+$} $end_name {} end_cell
    # cell delay is the sum of output pin arrival over its input's, wire delay the rest of the data path
    set cell 0.0
    set wire 0.0
    set previous ""
    set started 0
    foreach pin [lreverse $points] {
        set arrival [get_property $pin arrival_max_rise]
        set arrival [expr {max($arrival, [get_property $pin arrival_max_fall])}]
        if {[get_full_name [get_cells -of_objects $pin]] eq $start_cell && [get_property $pin direction] eq "output"} {
            set started 1
            set previous $arrival
            continue
        }
        if {!$started} {
            continue
        }
        set step [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output"} {
            set cell [expr {$cell + $step}]
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous $arrival
    }
    set key "[unit $start_cell] -> [unit $end_cell]"
    dict lappend classes $key [list [expr {[$path_end slack] * 1e12}] $cell $wire]
}
puts [format "%-52s %9s %10s %12s %12s" class endpoints "worst ps" "cell ps" "wire ps"]
dict for {key paths} $classes {
    set worst [lindex [lsort -real -index 0 $paths] 0]
    puts [format "%-52s %9d %10.1f %12.1f %12.1f" $key [llength $paths] [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
}
