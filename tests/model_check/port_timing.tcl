# Worst setup and hold of the top's port groups at one corner, on its routed netlist or around its timing model

source flow/lib/asap7.tcl
source tests/flow/kit_vt.tcl
set_thread_count $::env(MODEL_CHECK_THREADS)
set role $::env(MODEL_CHECK_ROLE)
set corner $::env(MODEL_CHECK_CORNER)
set sdc $::env(MODEL_CHECK_SDC)
if {$role ni {routed model}} {
    error "MODEL_CHECK_ROLE is $role, not routed or model"
}

# the hand-off constraints, a command a line
set channel [open $sdc]
set text [read $channel]
close $channel
set commands {}
foreach line [split [regsub -all {\\\n\s*} $text " "] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend commands $line
    }
}
if {![llength $commands]} {
    error "$sdc holds no commands"
}
set reference_option {\-reference_pin \[get_pins \{([^\}]+)\}\]}

read_kit $corner
if {$role eq "routed"} {
    # the routed top, with the tile's timing view of the corner
    read_lef $::env(MODEL_CHECK_TILE_LEF)
    read_liberty $::env(MODEL_CHECK_TILE_LIB)
    if {[netlists_hold_slvt [list $::env(MODEL_CHECK_NETLIST)]]} {
        read_lef $kit_slvt_lef
        read_kit_slvt_liberty $corner
    }
    read_verilog $::env(MODEL_CHECK_NETLIST)
    link_design mlsd_top
    read_spef $::env(MODEL_CHECK_SPEF)
    read_sdc $sdc

    # early and late rising arrival of the port budgets' reference registers, for the model's session
    set output [open $::env(MODEL_CHECK_RESULT) w]
    set references {}
    foreach command $commands {
        if {[regexp $reference_option $command -> pin]} {
            dict set references $pin 1
        }
    }
    foreach pin [dict keys $references] {
        with_output_to_variable report {report_arrival -digits 3 [get_pins $pin]}
        if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> clock early late]} {
            error "no rising clock arrival at $pin"
        }
        puts $output [list reference $pin $clock $early $late]
    }
} else {
    # one instance of the model, its pins brought out to ports of the same names
    read_lef $::env(MODEL_CHECK_LEF)
    read_liberty $::env(MODEL_CHECK_LIB)
    read_verilog $::env(MODEL_CHECK_WRAPPER)
    link_design $::env(MODEL_CHECK_WRAPPER_MODULE)

    set arrival {}
    set channel [open $::env(MODEL_CHECK_REFERENCE)]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "reference"} {
            lassign $line - pin clock early late
            dict set arrival $pin [list $early $late]
        }
    }
    close $channel

    # The model holds every path inside the top, so commands on inner pins, cells and nets are left out. The port
    # budgets count from a reference register, which is gone around the model, so its arrival on the routed top
    # stands in: late where it launches and early where it captures, as the routed timing takes it.
    set inner {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing}
    set left_out {}
    foreach command $commands {
        regexp {^\S+} $command name
        if {$name eq "current_design"} {
            continue
        }
        if {[regexp $reference_option $command whole pin]} {
            if {![dict exists $arrival $pin] || ![regexp { -(min|max) } $command -> side]} {
                error "unread port budget: [string range $command 0 100]"
            }
            lassign [dict get $arrival $pin] early late
            regexp {^\S+ (\S+)} $command -> delay
            if {$name eq "set_input_delay"} {
                set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
            } else {
                set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
            }
            set command [regsub {^(\S+) \S+} [string map [list $whole ""] $command] "\\1 $delay"]
        } elseif {[regexp {\[get_(pins|cells|nets) } $command]} {
            if {$name ni $inner} {
                error "unread command around the model: [string range $command 0 100]"
            }
            dict incr left_out $name
            continue
        }
        eval $command
    }
    puts "left out around the model: $left_out"
    set output [open $::env(MODEL_CHECK_RESULT) w]
}

# port groups
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set groups [list \
    samples [list [list -from [get_ports {smp_data[*] smp_valid}]]] \
    decisions [list [list -to [get_ports {dec_data[*] dec_valid}]]] \
    apb [list [list -from $apb_inputs] [list -to $apb_outputs]] \
    scan [list [list -from [get_ports {scan_in[*]}]] [list -to [get_ports {scan_out[*]}]]]]

# {group check} -> {slack path}, the least over the path groups that report_checks lists, or none
proc group_slacks {groups} {
    set found {}
    foreach {group selections} $groups {
        foreach {side check} {max setup min hold} {
            set worst none
            set where ""
            foreach selection $selections {
                with_output_to_variable report {report_checks -path_delay $side {*}$selection -digits 3}
                foreach path [lrange [split [string map [list Startpoint: \x01] $report] \x01] 1 end] {
                    if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]
                        && ($worst eq "none" || $slack < $worst)} {
                        set worst $slack
                        regexp {^\s*(\S+)} $path -> start
                        regexp -line {^Endpoint: (\S+)} $path -> endpoint
                        set where "$start -> $endpoint"
                    }
                }
            }
            dict set found [list $group $check] [list $worst $where]
        }
    }
    return $found
}

# The routed top credits the clock path that a port register shares with the reference register, which the model
# cannot see. It is timed again without that credit, and the check compares the model with that second figure.
set credited [group_slacks $groups]
set plain $credited
if {$role eq "routed"} {
    set ::sta_crpr_enabled 0
    set plain [group_slacks $groups]
    set ::sta_crpr_enabled 1
}
dict for {key value} $plain {
    lassign $key group check
    lassign $value slack where
    set with_credit [lindex [dict get $credited $key] 0]
    puts $output [list slack $group $check $slack $with_credit $where]
    puts [format "%-9s %-5s %s: %s, %s with the credit, %s" $group $check $corner $slack $with_credit $where]
}

# minimum period of each clock
# The model folds the register-to-register paths of a clock into the minimum period of its pin, so the routed top's
# worst setup among those paths is the figure to compare.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set slack none
    if {$role eq "routed"} {
        set registers [all_registers -clock $name]
        with_output_to_variable report {report_checks -path_delay max -from $registers -to $registers \
            -path_group $name -format end -digits 3}
        regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $report -> slack
    } else {
        set pin [get_full_name [get_cells *]]/[get_full_name [lindex [get_property $clock sources] 0]]
        with_output_to_variable report {report_check_types -min_period -verbose -max_count 100 -digits 3}
        foreach check [lrange [split [string map [list Pin: \x01] $report] \x01] 1 end] {
            if {[regexp {^\s*(\S+)} $check -> checked] && $checked eq $pin} {
                regexp {(-?[0-9.]+)\s+slack} $check -> slack
            }
        }
    }
    puts $output [list slack $name setup $slack $slack "registers of $name"]
    puts [format "%-9s %-5s %s: %s" $name setup $corner $slack]
}
close $output
