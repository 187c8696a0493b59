# The routed tile with or without the top's M6 and M7 shapes over one slot: extraction as the tile's final stage
# does it, then the tile's own timing at one corner

set corner $::env(UNDER_TOP_CORNER)
set shapes_file $::env(UNDER_TOP_SHAPES)
set spef $::env(UNDER_TOP_SPEF)
set report $::env(UNDER_TOP_REPORT)
set arrivals_file $::env(UNDER_TOP_ARRIVALS)
set tile_db $::env(UNDER_TOP_TILE_DB)

set tile_corners $corner
source flow/mlsd_tile/setup.tcl
source tests/flow/kit_vt.tcl
set_thread_count $::env(UNDER_TOP_THREADS)
if {$::env(UNDER_TOP_TILE_SDC) ne ""} {
    set sdc_file $::env(UNDER_TOP_TILE_SDC)
}
foreach file [concat $tile_db $shapes_file $sdc_file] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

read_db $tile_db
if {[block_holds_slvt]} {
    read_kit_slvt_liberty $tile_corners
}
check_liberty_views
set ::clock_tree_built 1
read_sdc $sdc_file
set_kit_rc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# top shapes
# Each group of touching wire pieces of one top net on one layer becomes a net of its own, without pins, so the
# extraction sees it as a neighbour. A piece goes in as one path of the layer's width, whose ends extend by half the
# width, so the path covers the piece exactly. Pieces of another width, or no longer than wide, are slivers where a
# channel wire grazes the tile's edge and stubs at wire ends. They are left out and counted. The straps join the
# tile's own VDD and VSS, which they are.
proc touching {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

set added_wires 0
set added_straps 0
set left_out 0
set left_out_length 0
if {$shapes_file ne ""} {
    set pieces {}
    set file [open $shapes_file]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lassign $line kind net layer x1 y1 x2 y2
        if {$kind eq "strap"} {
            set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
            incr added_straps
            continue
        }
        set width [[$tech findLayer $layer] getWidth]
        if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
            set across [expr {$y2 - $y1}]
            set along [expr {$x2 - $x1}]
        } else {
            set across [expr {$x2 - $x1}]
            set along [expr {$y2 - $y1}]
        }
        if {$across != $width || $along <= $width} {
            incr left_out
            incr left_out_length $along
            continue
        }
        dict lappend pieces [list $net $layer] [list $x1 $y1 $x2 $y2]
    }
    close $file

    set encoder [odb::dbWireEncoder]
    dict for {key boxes} $pieces {
        lassign $key net layer
        set tech_layer [$tech findLayer $layer]
        set half [expr {[$tech_layer getWidth] / 2}]

        # groups of touching pieces, grown one piece at a time
        set groups {}
        while {[llength $boxes]} {
            set group [list [lindex $boxes 0]]
            set boxes [lrange $boxes 1 end]
            set grown 1
            while {$grown} {
                set grown 0
                set rest {}
                foreach box $boxes {
                    set joined 0
                    foreach member $group {
                        if {[touching $box $member]} {
                            set joined 1
                            break
                        }
                    }
                    if {$joined} {
                        lappend group $box
                        set grown 1
                    } else {
                        lappend rest $box
                    }
                }
                set boxes $rest
            }
            lappend groups $group
        }

        foreach group $groups {
            set added_net [odb::dbNet_create $block "top_over_[incr added_wires]"]
            $encoder begin [odb::dbWire_create $added_net]
            foreach box $group {
                lassign $box x1 y1 x2 y2
                $encoder newPath $tech_layer ROUTED
                if {[$tech_layer getDirection] eq "HORIZONTAL"} {
                    set y [expr {($y1 + $y2) / 2}]
                    $encoder addPoint [expr {$x1 + $half}] $y
                    $encoder addPoint [expr {$x2 - $half}] $y
                } else {
                    set x [expr {($x1 + $x2) / 2}]
                    $encoder addPoint $x [expr {$y1 + $half}]
                    $encoder addPoint $x [expr {$y2 - $half}]
                }
            }
            $encoder end
        }
    }
}
puts "top shapes: $added_wires wire nets, $added_straps straps, $left_out pieces left out ([format %.2f [expr {$left_out_length / 1000.0}]] um)"

# extraction and timing
extract_wires $spef $tile_corners
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
if {$corner eq "ss"} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
} else {
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
}
report_clock_latency -digits 1 >> $report
puts [format "TILE %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# clock arrivals
# Early and late rising arrival at every register's clock pin, for the bound on crosstalk in the record
set arrivals [open $arrivals_file w]
puts $arrivals "pin early_ps late_ps"
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin]"
    }
    puts $arrivals "[get_full_name $pin] $early $late"
}
close $arrivals
