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

source flow/mlsd_top/eco_cells.tcl

# The rows' cells and fill are listed once, before any cell is added.
list_row_cells
set removed_fill {}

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

finish_eco_stage eco1 $before
