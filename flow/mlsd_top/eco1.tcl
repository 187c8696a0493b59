# mlsd_top ECO 1 on the routed release 1.0 top: a read of an unmapped offset completes without PSLVERR, and
# CONFIG[31:24] reads revision 1. The gates are added by hand in free sites beside the registers they feed, and only
# the touched nets are routed again.

set top_corners {ss ff}
source flow/mlsd_top/setup.tcl
source flow/mlsd_top/tile_clocks.tcl

read_db $::env(ECO_START)
set_top_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set eco_cells {}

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
    set net [[[ord::get_db_block] findBTerm $port] getNet]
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

# The copy of a port's input driven nearest to a point. A buffered copy is taken over the port's own net, which
# keeps the port's single load.
proc nearest_copy {port point} {
    set best ""
    set best_distance 0
    foreach net [lrange [port_copies $port] 1 end] {
        lassign [driver_location $net] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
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

set removed_fill {}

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

# the registers and signals that the change joins
set pslverr [register_named u_regbank.pslverr]
set prdata_24 [register_named {u_regbank.prdata[24]}]
set pready [register_named u_regbank.pready]
foreach {register port} [list $pslverr pslverr $prdata_24 {prdata[24]}] {
    if {[inversions_to_port $register $port] % 2 != 1} {
        error "[$register getName] holds the complement of $port, which this ECO does not handle"
    }
}

# pready's D is access & !pready with the APB reset, the first cycle of every access phase: the cycle in which
# prdata and pslverr are loaded.
set first_cycle [[$pready findITerm D] getNet]
set pslverr_next [[$pslverr findITerm D] getNet]
set prdata_24_next [[$prdata_24 findITerm D] getNet]
puts "first access cycle: [$first_cycle getName], pslverr next: [$pslverr_next getName], prdata\[24\] next: [$prdata_24_next getName]"

set before [net_pins]
global_route -start_incremental

# pslverr
# An error now needs a write: the old next value is gated with pwrite.
set anchor [$pslverr getLocation]
set gate [place_eco_cell eco1_pslverr_write AND2x2_ASAP7_75t_L $anchor]
set net [new_net eco1_pslverr_next]
connect $gate A $pslverr_next
connect $gate B [nearest_copy pwrite $anchor]
connect $gate Y $net
connect $pslverr D $net

# prdata[24]
# Revision 1 is bit 24 of CONFIG, so a read of word 1 (paddr 11 to 2 equal to 1) sets the bit in the first cycle.
set anchor [$prdata_24 getLocation]
set high [place_eco_cell eco1_address_high OR5x1_ASAP7_75t_L $anchor]
set low [place_eco_cell eco1_address_low OR4x1_ASAP7_75t_L $anchor]
set word [place_eco_cell eco1_config_read NOR3x1_ASAP7_75t_L $anchor]
set select [place_eco_cell eco1_config_select AND3x1_ASAP7_75t_L $anchor]
set merge [place_eco_cell eco1_config_revision OR2x2_ASAP7_75t_L $anchor]
foreach pin {A B C D E} bit {11 10 9 8 7} {
    connect $high $pin [nearest_copy "paddr\[$bit\]" $anchor]
}
foreach pin {A B C D} bit {6 5 4 3} {
    connect $low $pin [nearest_copy "paddr\[$bit\]" $anchor]
}
set high_net [new_net eco1_address_high_set]
set low_net [new_net eco1_address_low_set]
set word_net [new_net eco1_config_read_word]
set select_net [new_net eco1_config_selected]
set next_net [new_net eco1_prdata_24_next]
connect $high Y $high_net
connect $low Y $low_net
connect $word A $high_net
connect $word B $low_net
connect $word C [nearest_copy pwrite $anchor]
connect $word Y $word_net
connect $select A $first_cycle
connect $select B [nearest_copy {paddr[2]} $anchor]
connect $select C $word_net
connect $select Y $select_net
connect $merge A $prdata_24_next
connect $merge B $select_net
connect $merge Y $next_net
connect $prdata_24 D $next_net

# logic left dead
# The nets that lost a load are followed backwards: a driver none of whose outputs reaches a load or a port is
# removed, and its inputs' nets are followed in turn. Registers, macros, taps and fill are never removed.
proc unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set dead {}
set work [list [$pslverr_next getName] [$prdata_24_next getName]]
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || ![unloaded $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL"} {
            continue
        }
        set live 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![unloaded [$output getNet]]} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        lappend dead [$inst getName]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend work [[$input getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "dead logic removed: [llength $dead] cells [lsort $dead]"

global_connect
check_placement -verbose
puts "eco: [unroute_changed_nets $before] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/6_final_drc.rpt
check_route_violations $build_dir/6_final_drc.rpt

# fill where a cut filler left a gap
filler_placement -prefix ECO1_FILLER_ $kit_fillers
global_connect
check_placement -verbose
set refilled 0
foreach inst [$block getInsts] {
    if {[string match ECO1_FILLER_* [$inst getName]]} {
        incr refilled
    }
}
puts "fill: [llength $removed_fill] cells removed under the new cells, $refilled added in the gaps"

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $kit_fillers $build_dir/6_final.v

# timing on extracted wires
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
report_checks -path_delay max -scenes ss -through [get_pins eco1_*/Y] -group_path_count 4 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -through [get_pins eco1_*/Y] -group_path_count 4 -fields {slew cap fanout} -digits 1 >> $report
report_top_paths $build_dir/6_final_paths.rpt $top_corners
report_top_cells
