# mlsd_top: what every stage reads first

source flow/lib/asap7.tcl
source flow/lib/scan.tcl
source flow/lib/routed.tcl
source flow/mlsd_tile/m6_feed.tcl
source flow/mlsd_top/reports.tcl

set build_dir build/mlsd_top
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set sdc_file constraints/mlsd_top/func.sdc

# The tile is a hardened block, read by its abstract and the timing view of each corner. Up to placement only the
# slow corner is read, from the clock tree on the slow and the fast one.
if {![info exists top_corners]} {
    set top_corners ss
}
set tile_lef build/mlsd_tile/mlsd_tile.lef
set tile_libs {}
foreach corner {ss tt ff} {
    dict set tile_libs $corner build/mlsd_tile/mlsd_tile_$corner.lib
    set variable TILE_LIB_[string toupper $corner]
    if {[info exists ::env($variable)]} {
        dict set tile_libs $corner $::env($variable)
    }
}
if {[info exists ::env(TILE_LEF)]} {
    set tile_lef $::env(TILE_LEF)
}

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
read_kit_corners $top_corners
read_lef $tile_lef
if {[llength $top_corners] == 1} {
    read_liberty [dict get $tile_libs $top_corners]
} else {
    foreach corner $top_corners {
        read_liberty -corner $corner [dict get $tile_libs $corner]
    }
}
set_dont_use $kit_dont_use

# The platform gives M8 and M9 no resistance, which stops any drop analysis of a grid that reaches them. These are
# the values of the kit's extraction rules.
proc set_top_rc {} {
    set_kit_rc
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# tiles by slot, as in the plan's floorplan picture: rows from the top, h the hub, - the CDR's notch
set slot_map {
    4 {0 1 -}
    3 {2 3 -}
    2 {4 h 5}
    1 {6 7 8}
    0 {9 10 11}
}

# tile instances by index, from the number in each instance name
proc tile_instances {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "mlsd_tile"} {
            continue
        }
        if {![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index]} {
            error "tile instance [$inst getName] has no index"
        }
        dict set tiles [scan $index %d] $inst
    }
    if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
        error "expected tiles 0 to 11, found [lsort -integer [dict keys $tiles]]"
    }
    return $tiles
}

