# Tile clock arrivals against the hub's registers. A tile's registers are clocked at its clk pin's arrival plus the
# tile's own insertion delay, which the tile's flow reports for each corner. They are clocked together with the hub
# when that sum equals the mean arrival at the hub's registers. Arrivals are midway between early and late, as the
# port budgets count them.

# insertion delay by corner, from the tile's report (corner and mean arrival in ps on each line)
proc tile_insertion {file} {
    set insertion {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(ss|tt|ff)\s+([0-9.]+)$} [string trim $line] -> corner value]} {
            dict set insertion $corner $value
        }
    }
    close $channel
    if {![dict size $insertion]} {
        error "no insertion delay in $file"
    }
    return $insertion
}

# rising clock arrival at a pin, midway between early and late
proc clock_midpoint {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at $pin in $corner"
    }
    expr {($early + $late) / 2.0}
}

# {tile {corner offset}}: the tile's registers less the hub's mean, in ps; positive is late
proc tile_clock_offsets {insertion corners} {
    set offsets {}
    foreach corner $corners {
        set mean [mean_clock_arrival core_clk $corner]
        dict for {index inst} [tile_instances] {
            set arrival [clock_midpoint [$inst getName]/clk $corner]
            dict set offsets $index $corner [expr {$arrival + [dict get $insertion $corner] - $mean}]
        }
    }
    return $offsets
}

proc report_tile_clocks {offsets} {
    foreach index [lsort -integer [dict keys $offsets]] {
        set corners [dict get $offsets $index]
        set line [format "tile %2d:" $index]
        dict for {corner offset} $corners {
            append line [format " %s %+6.1f ps" $corner $offset]
        }
        puts $line
    }
}

# The tree lands each tile's registers a few ps before the hub's. A buffer ahead of the tile's clock gate takes up
# the rest: of the sizes given, the one that leaves the smallest offsets over the corners stays, and only where it
# does better than none. The buffers are kept out of later repairs. A tile that has its buffer already is trimmed
# again by its size alone. The parasitics are renewed by the command given, or stay as they are (extracted wires).
proc trim_tile_clocks {insertion corners cells threshold {estimate {estimate_parasitics -placement}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set trimmed {}
    set offsets [tile_clock_offsets $insertion $corners]
    foreach index [lsort -integer [dict keys $offsets]] {
        set buffer [$block findInst tile_clock_trim_$index]
        set best ""
        set best_cost [offset_cost [dict get $offsets $index]]
        if {$buffer ne "NULL"} {
            # a trim buffer of an earlier stage is held by dont_touch, which bars a new size
            set best [[$buffer getMaster] getName]
            unset_dont_touch [$buffer getName]
        } elseif {[dict get $offsets $index [lindex $corners 0]] > -$threshold} {
            continue
        } else {
            set gate [$block findInst u_clock_gate_$index.u_icg]
            set gate_clock [$gate findITerm CLK]
            set feed [$gate_clock getNet]
            set buffer [odb::dbInst_create $block [$db findMaster [lindex $cells 0]] tile_clock_trim_$index]
            # the net must not share the buffer's name, which a Verilog netlist can't hold
            set net [odb::dbNet_create $block tile_clock_trimmed_$index]
            $net setSigType CLOCK
            $gate_clock disconnect
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $gate_clock connect $net
            $buffer setLocation {*}[$gate getLocation]
            $buffer setPlacementStatus PLACED
        }

        foreach cell $cells {
            $buffer swapMaster [$db findMaster $cell]
            {*}$estimate
            set cost [offset_cost [dict get [tile_clock_offsets $insertion $corners] $index]]
            if {$cost < $best_cost} {
                set best $cell
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            $gate_clock disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            $gate_clock connect $feed
        } else {
            $buffer swapMaster [$db findMaster $best]
            set_dont_touch [$buffer getName]
            lappend trimmed $index $best
        }
        {*}$estimate
    }
    return $trimmed
}

proc offset_cost {corners_offset} {
    set cost 0.0
    dict for {corner offset} $corners_offset {
        set cost [expr {$cost + $offset * $offset}]
    }
    return $cost
}
