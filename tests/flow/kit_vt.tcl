# SLVT views beside the kit's LVT views, read only where the design holds SLVT cells, so that a design of LVT cells
# alone is read exactly as before

source flow/lib/asap7_slvt.tcl

proc netlists_hold_slvt {files} {
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regexp {\w_ASAP7_75t_SL\s} $text]} {
            return 1
        }
    }
    return 0
}

proc block_holds_slvt {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Every logic cell of the block must have a Liberty view. The timer drops the arcs of a cell without one, and with
# them every path through it, without a warning, so a missing view would pass as slack.
proc check_liberty_views {} {
    set seen {}
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        if {[get_lib_cells -quiet $name] eq ""} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "no Liberty view of [llength $missing] cells: [join [lrange [lsort $missing] 0 4] {, }]"
    }
}
