# The top's own chains, stitched by location after global placement: six on core_clk (72 to 77) and one on pclk
# (78). A chain holds the scan flops of one clock only, found by the port that drives their clock pins. Each
# domain's flops are cut by x into bands of equal count, and each band is walked row by row in a serpentine.

proc domain_flops {clock_port} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {[$inst findITerm SI] eq "NULL" || $clock_pin eq "NULL" || [$clock_pin getNet] ne $clock_net} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    }
    return $flops
}

proc stitch_domain_chains {clock_port first_chain chains max_length buffer_cell} {
    set block [ord::get_db_block]
    set flops [lsort -integer -index 1 [domain_flops $clock_port]]
    set length [expr {([llength $flops] + $chains - 1) / $chains}]
    if {$length > $max_length} {
        error "$clock_port has [llength $flops] scan flops, which need chains of $length, over $max_length"
    }
    set lengths {}
    for {set index 0} {$index < $chains} {incr index} {
        set chain [expr {$first_chain + $index}]
        set band [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        set rows {}
        foreach flop $band {
            dict lappend rows [lindex $flop 2] $flop
        }
        set order {}
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -integer -index 1 [dict get $rows $row]]
            if {$turn % 2} {
                set line [lreverse $line]
            }
            lappend order {*}[lmap flop $line {lindex $flop 0}]
            incr turn
        }

        # No chain may end on a synchronizer's first stage, whose output would then reach a port unsynchronized.
        if {[string match *first_stage* [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        set previous [port_net "scan_in\[$chain\]"]
        set step 0
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_$step"]
                $output connect $previous
            }
            incr step
        }

        # The RTL ties the chain's output low. The tie goes, and a buffer of its own drives the port.
        set out_net [port_net "scan_out\[$chain\]"]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIELO* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        set drive [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "scan_out_buffer_$chain"]
        [$drive findITerm A] connect $previous
        [$drive findITerm Y] connect $out_net
        $drive setLocation {*}[[lindex $order end] getLocation]
        $drive setPlacementStatus PLACED
        lappend lengths [llength $order]
    }
    return $lengths
}
