# Scan by database edits: flop swap after the floorplan, stitching by location after global placement

# net of a port, made if the netlist left the port open
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Every DFFHQN of ASAP7 becomes the SDFH of the same drive, whose scan enable goes to the port.
# The library cells differ in pins, so each flop is made anew under its name and wired as before. SI stays open until stitching.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind]} {
            continue
        }
        set twin [$db findMaster SDFH$kind]
        set name [$inst getName]
        set wiring {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend wiring [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $wiring {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr count
    }
    return $count
}

# Chains by location. The flops are cut by x into bands of equal count, one a chain, and chain c runs from
# scan_in[c] down the left half of its band and up the right half to scan_out[c], row by row in a serpentine.
# The scan output port gets a buffer of its own, and the tie cell that held it low in the netlist goes.
proc stitch_scan_chains {chains max_length buffer_cell} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] / $row_height}]]
    }
    set total [llength $flops]
    set length [expr {($total + $chains - 1) / $chains}]
    if {$length > $max_length} {
        error "$total scan flops need chains of $length, over $max_length"
    }

    set flops [lsort -integer -index 1 $flops]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set half [expr {[llength $band] / 2}]
        set order {}
        foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {down up} {
            set rows {}
            foreach flop $part {
                dict lappend rows [lindex $flop 2] $flop
            }
            set row_order [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} {
                set row_order [lreverse $row_order]
            }
            set turn 0
            foreach row $row_order {
                set line [lsort -integer -index 1 [dict get $rows $row]]
                if {$turn % 2} {
                    set line [lreverse $line]
                }
                lappend order {*}$line
                incr turn
            }
        }

        set previous [port_net "scan_in\[$chain\]"]
        set index 0
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
                $output connect $previous
            }
            incr index
        }

        set out_net [port_net "scan_out\[$chain\]"]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIELO* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        set last [lindex $order end 0]
        set drive [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buffer_$chain"]
        [$drive findITerm A] connect $previous
        [$drive findITerm Y] connect $out_net
        $drive setLocation {*}[$last getLocation]
        $drive setPlacementStatus PLACED
        lappend lengths [llength $order]
    }
    return $lengths
}
