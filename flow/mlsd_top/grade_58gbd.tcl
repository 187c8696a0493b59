# mlsd_top, 58 GBd grade: LVT to SLVT swaps in place on the routed ECO 1 top, on the sample input and decision output
# paths and the top's thinnest core_clk paths, with the grade's tile views, then timing at SS and FF

set top_corners {ss ff}
source flow/mlsd_top/setup.tcl
source flow/lib/asap7_slvt.tcl
set sdc_file constraints/mlsd_top/func_58gbd.sdc

read_db $::env(ECO_START)
read_lef $kit_slvt_lef
read_kit_slvt_liberty $top_corners
set_top_rc
set ::clock_tree_built 1
read_sdc $sdc_file

# The swaps change no wire, so the start's parasitics hold until the final extraction.
foreach corner $top_corners {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}

# Targets
# The budgets count from the port register nearest the mean clock arrival. Alone, the top takes its own registers,
# whose clock path shares most of the decision registers' and credits up to 35 ps of pessimism. In flat timing the
# nearest register lies in a tile and credits as little as 12 ps, and with the tiles' shapes under the top's wires a
# decision output read -4.5 ps where this session reads +47.6 ps. Both port groups are therefore taken to 70 ps
# here, and every other path of the top to 30 ps, which covers the few ps that flat timing reads worse.
set port_groups [list \
    sample_inputs [list -from [get_ports {smp_data[*] smp_valid}]] \
    decision_outputs [list -to [get_ports {dec_data[*] dec_valid}]] \
    core_clk [list -to [get_clocks core_clk]]]
set targets {sample_inputs 70.0 decision_outputs 70.0 core_clk 30.0}

proc group_paths {selection side scene slack} {
    find_timing_paths -path_delay $side -scenes $scene {*}$selection -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $slack
}

# worst slack at SS of a group, over every path group that it reaches
proc group_slack {selection} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay max -scenes ss {*}$selection -group_path_count 1 \
        -endpoint_path_count 1] {
        set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
    return $worst
}

proc slack_line {label} {
    global port_groups
    set text "$label:"
    dict for {name selection} $port_groups {
        append text [format " %s %.1f ps," $name [group_slack $selection]]
    }
    append text [format " top %.1f ps at SS, hold %.1f ps at FF" [sta::worst_slack -max -scene ss] \
        [sta::worst_slack -min -scene ff]]
}
puts [slack_line "start at 827.5 ps"]
set start_hold [sta::worst_slack -min -scene ff]

# Each pass swaps every LVT cell on the worst path of each endpoint below its group's target.
set swapped {}
for {set pass 1} {$pass <= 6} {incr pass} {
    set count 0
    set ends 0
    dict for {name selection} $port_groups {
        foreach path_end [group_paths $selection max ss [dict get $targets $name]] {
            incr ends
            incr count [swap_to_slvt [path_cells $path_end] $pass swapped]
        }
    }
    puts [format "pass %d: %d paths below their targets, %d cells swapped, %s" $pass $ends $count \
        [slack_line "after"]]
    if {$count == 0} {
        break
    }
}

# Recovery: each swapped cell goes back to LVT unless that takes a group below its target, or below its worst slack
# where it missed the target.
set floors {}
dict for {name selection} $port_groups {
    dict set floors $name [expr {min([dict get $targets $name], [group_slack $selection])}]
}
set recovered 0
foreach name [lreverse [dict keys $swapped]] {
    set inst [[ord::get_db_block] findInst $name]
    set twin [[$inst getMaster] getName]
    regsub {_ASAP7_75t_SL$} $twin {_ASAP7_75t_L} original
    replace_cell $name $original
    set keep 0
    dict for {group selection} $port_groups {
        if {[group_slack $selection] < [dict get $floors $group] - 0.05} {
            set keep 1
        }
    }
    if {$keep} {
        replace_cell $name $twin
        continue
    }
    dict unset swapped $name
    incr recovered
}
puts [format "recovery: %d cells back to LVT, %d stay SLVT, %s" $recovered [dict size $swapped] \
    [slack_line "after"]]

# hold
# A swap only speeds a path up, so FF hold may not fall below the start's worst.
if {[sta::worst_slack -min -scene ff] < $start_hold - 0.05} {
    error [format "hold at FF falls from %.1f to %.1f ps" $start_hold [sta::worst_slack -min -scene ff]]
}

write_swaps $build_dir/6_final_swaps.txt $swapped

# the final files, and timing on extracted wires
write_swapped_top $build_dir $top_corners
puts [slack_line "final"]
report_top_paths $build_dir/6_final_timing.rpt {ss ff}
