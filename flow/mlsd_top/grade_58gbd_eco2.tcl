# mlsd_top, 58 GBd grade, ECO 2: LVT to SLVT swaps in place on the decision output paths of the routed release 1.2
# top, timed as the chip sees them around the hand-off models, without the credit of the clock path that the
# decision registers share with the budgets' reference register. Registers and the clock tree keep their masters,
# so every clock arrival and the reference stay as released. Then timing at SS and FF on extracted wires.

# The swaps change no wire, so the start's parasitics hold until the final extraction.
set grade_db $::env(ECO_START)
set grade_spef $::env(ECO_START_SPEF)
source flow/mlsd_top/grade_session.tcl

# Targets, derived in doc/plan.rst (58 GBd grade, decision outputs): the chip times the decision outputs around the
# top's models without the shared clock path's credit, so the decisions are taken to their setup target at SS
# without it, and their hold at FF without it may not fall below its floor.
set setup_target [expr {$::env(ECO2_SETUP_TARGET)}]
set hold_floor [expr {$::env(ECO2_HOLD_FLOOR)}]
set decisions [list -to [get_ports {dec_data[*] dec_valid}]]
set samples [list -from [get_ports {smp_data[*] smp_valid}]]

proc credit {on} {
    set ::sta_crpr_enabled $on
}

# worst slack of a selection at a corner, in ps
proc worst {selection side scene} {
    set path_ends [find_timing_paths -path_delay $side -scenes $scene {*}$selection -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $path_ends]} {
        error "no $side path at $scene for $selection"
    }
    return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}

proc slack_line {label} {
    global decisions samples
    credit 0
    set text [format "%s: decisions setup %.1f ps at SS, hold %.1f ps at FF; samples setup %.1f ps, hold %.1f ps \
(without the credit)" $label [worst $decisions max ss] [worst $decisions min ff] [worst $samples max ss] \
        [worst $samples min ff]]
    credit 1
    append text [format "; top setup %.1f ps at SS, hold %.1f ps at FF (sign-off's reading)" \
        [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
    return $text
}

puts [slack_line "start at 827.5 ps"]
credit 0
report_top_paths $build_dir/6_start_timing_without_credit.rpt {ss ff}
credit 1
set start_setup [sta::worst_slack -max -scene ss]
set start_hold [sta::worst_slack -min -scene ff]

# Each pass swaps every LVT cell on the worst path of each decision output below the target.
set swapped {}
for {set pass 1} {$pass <= 6} {incr pass} {
    credit 0
    set path_ends [find_timing_paths -path_delay max -scenes ss {*}$decisions -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $setup_target]
    set count 0
    foreach path_end $path_ends {
        incr count [swap_to_slvt [path_cells $path_end] $pass swapped]
    }
    credit 1
    puts [format "pass %d: %d outputs below %.1f ps, %d cells swapped, %s" $pass [llength $path_ends] $setup_target \
        $count [slack_line "after"]]
    if {$count == 0} {
        break
    }
}

# Recovery: each swapped cell goes back to LVT unless that takes the decisions below the target, or below their
# worst slack where they missed it.
credit 0
set floor [expr {min($setup_target, [worst $decisions max ss])}]
set recovered 0
foreach name [lreverse [dict keys $swapped]] {
    set twin [[[[ord::get_db_block] findInst $name] getMaster] getName]
    regsub {_ASAP7_75t_SL$} $twin {_ASAP7_75t_L} original
    replace_cell $name $original
    if {[worst $decisions max ss] < $floor - 0.05} {
        replace_cell $name $twin
        continue
    }
    dict unset swapped $name
    incr recovered
}
credit 1
puts [format "recovery: %d cells back to LVT, %d stay SLVT, %s" $recovered [dict size $swapped] [slack_line "after"]]

# hold, and no loss elsewhere
# A swap only speeds a path up, so FF hold may not fall below the start's worst in sign-off's reading, and the
# decisions' hold without the credit may not fall below its floor.
credit 0
set decisions_hold [worst $decisions min ff]
credit 1
if {$decisions_hold < $hold_floor} {
    error [format "decisions' hold at FF without the credit is %.1f ps, below its floor of %.1f ps" $decisions_hold \
        $hold_floor]
}
if {[sta::worst_slack -min -scene ff] < $start_hold - 0.05} {
    error [format "hold at FF falls from %.1f to %.1f ps" $start_hold [sta::worst_slack -min -scene ff]]
}
if {[sta::worst_slack -max -scene ss] < $start_setup - 0.05} {
    error [format "setup at SS falls from %.1f to %.1f ps" $start_setup [sta::worst_slack -max -scene ss]]
}

write_swaps $build_dir/6_final_swaps.txt $swapped

# the final files, and timing on extracted wires
write_swapped_top $build_dir $top_corners
puts [slack_line "final"]
credit 0
report_top_paths $build_dir/6_final_timing_without_credit.rpt {ss ff}
credit 1
report_top_paths $build_dir/6_final_timing.rpt {ss ff}
