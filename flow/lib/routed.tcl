# Procedures of the routed stages, shared by both levels.

# Stops the stage if the router's report lists any violation.
proc check_route_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {$count} {
        error "the detailed route leaves $count violations, listed in $report"
    }
}

# Extracts the routed wires and has every corner's timing read them, each corner its own copy.
proc extract_wires {spef corners} {
    global kit_rcx_rules
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $spef
    if {[llength $corners] == 1} {
        read_spef $spef
        return
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# pins of every signal net, to find the nets that a repair touches
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Every net whose pins changed, moved or are new loses its wires, so that the incremental route lays them again.
proc unroute_changed_nets {before} {
    set block [ord::get_db_block]
    set unrouted 0
    dict for {name terms} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr unrouted
    }
    return $unrouted
}
