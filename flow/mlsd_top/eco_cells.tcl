# Procedures of the ECOs on a routed top: queries on the netlist, and new cells placed in free sites.

# queries

# The register whose instance name is the RTL's name followed by the flop's suffix. The database keeps a bus
# index escaped.
proc register_named {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$" $plain] == 0 && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc lib_cell_of {inst} {
    return [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
}

# Every net that carries a port's input: the port's own net and those behind buffers on it.
proc port_copies {port} {
    return [net_copies [[[ord::get_db_block] findBTerm $port] getNet]]
}

# A net and every net behind buffers on it
proc net_copies {net} {
    set copies [list $net]
    for {set i 0} {$i < [llength $copies]} {incr i} {
        foreach iterm [[lindex $copies $i] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![get_property [lib_cell_of $inst] is_buffer]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend copies [$output getNet]
                }
            }
        }
    }
    return $copies
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# The net of a list whose driver is nearest to a point, or an empty name
proc nearest_net {nets point} {
    set best ""
    set best_distance 0
    foreach net $nets {
        lassign [driver_location $net] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The copy of a port's input driven nearest to a point. A buffered copy is taken over the port's own net, which
# keeps the port's single load.
proc nearest_copy {port point} {
    set best [nearest_net [lrange [port_copies $port] 1 end] $point]
    if {$best eq ""} {
        error "port $port has no buffered copy"
    }
    return $best
}

# The inverters between a register's QN and the output port of the same name, through buffers only. An odd count
# means that the flop's D pin carries the register's next value, which the gates below assume.
proc inversions_to_port {register port} {
    set net [[$register findITerm QN] getNet]
    set count 0
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return $count
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [lib_cell_of [$iterm getInst]]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set next $iterm
                break
            }
        }
        if {$next eq ""} {
            error "no buffer or inverter path from [$register getName] to port $port"
        }
        if {[get_property [lib_cell_of [$next getInst]] is_inverter]} {
            incr count
        }
        foreach output [[$next getInst] getITerms] {
            if {[$output isOutputSignal]} {
                set net [$output getNet]
            }
        }
    }
    error "no path from [$register getName] to port $port within 64 cells"
}

# placement in free sites
# A new cell takes the free span nearest its anchor, where free means empty or filled. The fill under it is removed,
# and what is left of a cut filler is filled again at the end. Nothing else moves. The rows' cells and fill are
# listed once, by the rows' lower edges.
proc list_row_cells {} {
    global occupied fill tall row_height
    set block [ord::get_db_block]
    set occupied {}
    set fill {}
    set tall {}
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
            continue
        }
        if {[$box dy] > $row_height} {
            lappend tall [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } else {
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}

# cells and hard blockages that cover part of a row
proc row_blocked {row} {
    global occupied tall
    set block [ord::get_db_block]
    set box [$row getBBox]
    set blocked {}
    if {[dict exists $occupied [$box yMin]]} {
        set blocked [dict get $occupied [$box yMin]]
    }
    foreach cell $tall {
        lassign $cell low high bottom top
        if {$top > [$box yMin] && $bottom < [$box yMax]} {
            lappend blocked [list $low $high]
        }
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
            lappend blocked [list [$area xMin] [$area xMax]]
        }
    }
    return [lsort -integer -index 0 $blocked]
}

proc free_site {master anchor} {
    set block [ord::get_db_block]
    set width [$master getWidth]
    lassign $anchor anchor_x anchor_y
    set reach 20000
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] > $anchor_y + $reach || [$box yMax] < $anchor_y - $reach} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set start [$box xMin]
        foreach span [concat [row_blocked $row] [list [list [$box xMax] [$box xMax]]]] {
            lassign $span low high
            # The cells of every row at this height are listed, and a row that a block cuts short ends before the
            # next of them.
            set low [expr {min($low, [$box xMax])}]
            # the free span from start to low, entered on the row's sites
            set x [expr {max($start, min($low - $width, $anchor_x - $width / 2))}]
            set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
            if {$x >= $start && $x + $width <= $low} {
                set distance [expr {abs($x + $width / 2 - $anchor_x) + abs([$box yMin] - $anchor_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $x]
                }
            }
            set start [expr {max($start, $high)}]
        }
    }
    if {$best eq ""} {
        error "no free span of [$master getName] within [expr {$reach / 1000}] um of $anchor"
    }
    return [lrange $best 1 2]
}

proc place_eco_cell {name master_name anchor} {
    global eco_cells removed_fill occupied fill
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    lassign [free_site $master $anchor] row x
    set y [[$row getBBox] yMin]
    set right [expr {$x + [$master getWidth]}]
    set kept {}
    foreach filler [dict get $fill $y] {
        lassign $filler low high inst
        if {$high > $x && $low < $right} {
            lappend removed_fill [$inst getName]
            odb::dbInst_destroy $inst
        } else {
            lappend kept $filler
        }
    }
    dict set fill $y $kept
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend occupied $y [list $x $right]
    lappend eco_cells $inst
    puts [format "placed %s (%s) at %.3f %.3f, %d fill cells removed so far" $name $master_name \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $removed_fill]]
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# The end of an ECO stage: the changed nets routed again, fill where a cut filler left a gap, the database, DEF and
# netlist written, and timing on the extracted wires. The new cells' names begin with prefix.
proc finish_eco_stage {prefix before} {
    global build_dir kit_fillers removed_fill top_corners sdc_file
    set block [ord::get_db_block]
    set filler [string toupper $prefix]_FILLER_
    global_connect
    check_placement -verbose
    puts "eco: [unroute_changed_nets $before] nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/6_final_drc.rpt
    check_route_violations $build_dir/6_final_drc.rpt

    # fill where a cut filler left a gap
    filler_placement -prefix ${filler} $kit_fillers
    global_connect
    check_placement -verbose
    set refilled 0
    foreach inst [$block getInsts] {
        if {[string match ${filler}* [$inst getName]]} {
            incr refilled
        }
    }
    puts "fill: [llength $removed_fill] cells removed under the new cells, $refilled added in the gaps"

    write_db $build_dir/6_final.odb
    write_def $build_dir/6_final.def
    write_verilog -remove_cells $kit_fillers $build_dir/6_final.v

    # timing on extracted wires, the constraints read again on them
    extract_wires $build_dir/6_final.spef $top_corners
    read_sdc $sdc_file
    write_sdc $build_dir/6_final.sdc
    unset_case_analysis [get_ports scan_en]
    foreach corner $top_corners {
        puts [format "%s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout
    set report $build_dir/6_final_timing.rpt
    report_checks -path_delay max -scenes ss -through [get_pins ${prefix}_*/Y] -group_path_count 4 -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -scenes ff -through [get_pins ${prefix}_*/Y] -group_path_count 4 -fields {slew cap fanout} -digits 1 >> $report
    report_top_paths $build_dir/6_final_paths.rpt $top_corners
    report_top_cells
}
