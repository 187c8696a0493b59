# mlsd_tile: what every stage reads first

source flow/lib/asap7.tcl
source flow/lib/scan.tcl
source flow/lib/routed.tcl
source flow/mlsd_tile/m6_feed.tcl

set build_dir build/mlsd_tile
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set sdc_file constraints/mlsd_tile/mlsd_tile.sdc

# Liberty: the slow corner up to placement, the slow and the fast one from the clock tree on
if {![info exists tile_corners]} {
    set tile_corners ss
}
read_kit_corners $tile_corners
set_dont_use $kit_dont_use

# Slice columns, left to right: forward steps 1 to STEPS, the merge, backward steps STEPS to 1. The window's
# positions run the same way, since forward step k takes position k-1 and backward step k position 2 STEPS - k.
# STEPS comes from the window port, which holds 2 STEPS samples of 7 bits.
proc slice_steps {} {
    expr {[llength [get_ports {win_data[*]}]] / 14}
}

# x range of column index in DBU, on the site grid of the core
proc slice_column {index} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set columns [expr {2 * [slice_steps] + 1}]
    set sites [expr {([$core xMax] - [$core xMin]) / $site}]
    set left [expr {[$core xMin] + $site * (($sites * $index) / $columns)}]
    set right [expr {[$core xMin] + $site * (($sites * ($index + 1)) / $columns)}]
    list $left $right
}

# column index of an ACS step: array forward or backward, step 1 to STEPS
proc step_column {array step} {
    set steps [slice_steps]
    if {$array eq "forward"} {
        return [expr {$step - 1}]
    }
    expr {2 * $steps + 1 - $step}
}

# column index of a window position
proc window_column {position} {
    set steps [slice_steps]
    expr {$position < $steps ? $position : $position + 1}
}

