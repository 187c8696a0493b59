# mlsd_tile, 58 GBd grade: a timing ECO on the routed standard tile at 827.5 ps, by LVT to SLVT swaps in place

set tile_corners {ss ff}
source flow/mlsd_tile/setup.tcl
source flow/lib/asap7_slvt.tcl
set sdc_file constraints/mlsd_tile/mlsd_tile_58gbd.sdc

read_db $::env(ECO_START)
read_lef $kit_slvt_lef
read_kit_slvt_liberty $tile_corners
set_kit_rc
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

# The swaps change no wire, so the start's parasitics hold until the final extraction.
foreach corner $tile_corners {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}

proc slack_line {label} {
    format "%s: setup %.1f ps (total %.1f, %d endpoints below 0), hold at FF %.1f ps" $label \
        [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
        [sta::endpoint_violation_count max] [sta::worst_slack -min -scene ff]
}
puts [slack_line "start at 827.5 ps"]

# Setup targets
# Sign-off read the standard tile 6.6 ps better than this session, and flat timing reads a tile's paths a few ps
# worse than the tile alone, so every endpoint is taken to 15 ps at SS. The swaps speed up short paths too, and
# FF hold stays at 10 ps or more on any path through a swapped cell; the start's thinnest hold, 9.7 ps, has none.
set setup_target 15.0
set hold_floor 10.0

# Each pass takes every endpoint below the target and swaps each LVT cell on its worst path to its SLVT twin. A pass
# that leaves the worst slack where it was stops the loop.
set swapped {}
set previous -1e9
for {set pass 1} {$pass <= 8} {incr pass} {
    set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $setup_target]
    if {![llength $ends]} {
        break
    }
    set count 0
    foreach path_end $ends {
        incr count [swap_to_slvt [path_cells $path_end] $pass swapped]
    }
    set worst [sta::worst_slack -max -scene ss]
    puts [format "pass %d: %d endpoints below %.0f ps, %d cells swapped, %s" $pass [llength $ends] $setup_target \
        $count [slack_line "after"]]
    if {$worst <= $previous + 0.1} {
        puts "pass $pass: the worst slack no longer improves"
        break
    }
    set previous $worst
}

# Recovery
# A whole path's cells go to SLVT where a few of them would have served. Each swapped cell, those with the most
# slack first, goes back to LVT unless that takes the worst setup slack below the target.
proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
    }
    return $worst
}

set ranked {}
dict for {name pass} $swapped {
    lappend ranked [list $name [output_slack [[ord::get_db_block] findInst $name]]]
}
set recovered 0
foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set name [lindex $entry 0]
    set inst [[ord::get_db_block] findInst $name]
    set twin [[$inst getMaster] getName]
    regsub {_ASAP7_75t_SL$} $twin {_ASAP7_75t_L} original
    replace_cell $name $original
    if {[sta::worst_slack -max -scene ss] < $setup_target} {
        replace_cell $name $twin
        continue
    }
    dict unset swapped $name
    incr recovered
}
puts [format "recovery: %d cells back to LVT, %d stay SLVT, %s" $recovered [dict size $swapped] \
    [slack_line "after"]]

# Hold
# Every FF hold path below the floor gives back its swapped cells. The setup passes are not run again, so a returned
# cell shows only as lost setup slack in the slack line below and in the stage's timing.
set returned {}
set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_floor]
foreach path_end $ends {
    foreach inst [path_cells $path_end] {
        set name [$inst getName]
        if {[dict exists $swapped $name]} {
            regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} original
            replace_cell $name $original
            dict unset swapped $name
            dict set returned $name 1
        }
    }
}
puts [format "hold: %d endpoints below %.0f ps at FF, %d swapped cells returned to LVT" [llength $ends] \
    $hold_floor [dict size $returned]]
puts [slack_line "after the swaps"]

# swap list
write_swaps $build_dir/6_final_swaps.txt $swapped

# The database and the DEF are written ahead of the extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Vt share: taps and fill hold no logic and count neither way
set logic 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
puts [format "vt: %d of %d cells SLVT, %.2f%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]

# timing on extracted wires
extract_wires $build_dir/6_final.spef $tile_corners
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set report $build_dir/6_final_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 >> $report
report_clock_latency -scenes ss -digits 1 >> $report
report_clock_latency -scenes ff -digits 1 >> $report
foreach corner $tile_corners {
    puts [format "%s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout

# insertion delay, which must equal the standard tile's since the tree is untouched
set insertion [open $build_dir/6_final_insertion.txt w]
puts $insertion "corner mean_arrival_ps"
foreach corner $tile_corners {
    puts $insertion [format "%s %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
close $insertion
report_cell_usage
