# mlsd_top, 58 GBd grade: the worst decision output and sample input paths split into their parts, setup and hold at
# SS and FF, in sign-off's reading and without the credit of the clock path that a port register shares with the
# budgets' reference register. Both corners are loaded, and the parasitics are read ahead of the constraints, as the
# hand-off reads them, so the reference register is the hand-off's.

set grade_db $::env(PATHS_DB)
set grade_spef $::env(PATHS_SPEF)
source flow/mlsd_top/grade_session.tcl
set output [open $::env(PATHS_REPORT) w]

# Parts of one reported path, in ps: the launching clock up to the register's clock pin (or the reference register's
# for an input), the clock-to-output delay, the data path's cells and wires, the input delay with the driving cell's
# delay at the port, and the capture side.
proc split_path {text} {
    set parts [dict create launch_clock 0.0 clock_to_q 0.0 cells 0.0 cell_count 0 wires 0.0 input_delay 0.0 \
        capture_clock 0.0 uncertainty 0.0 credit 0.0 external 0.0 library 0.0 arrival 0.0 required 0.0 slack 0.0]
    if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end]} {
        error "no start or end point in a path report"
    }
    dict set parts start $start
    dict set parts end $end
    set section launch
    set previous 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+input external delay} $line -> delay]} {
            dict set parts input_delay [expr {[dict get $parts input_delay] + $delay}]
            set section data
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?} $line -> delay time pin cell]} {
            if {$section eq "launch"} {
                # the clock path ends at the launching register's clock pin, or at the reference register's
                dict set parts launch_clock $time
                if {[string match */CLK $pin]} {
                    set section data
                }
            } elseif {$section eq "data"} {
                if {$cell eq "in"} {
                    # the input port's own line carries the driving cell's delay
                    dict set parts input_delay [expr {[dict get $parts input_delay] + $delay}]
                } elseif {$cell eq "out"} {
                    dict set parts wires [expr {[dict get $parts wires] + $delay}]
                } elseif {[regexp {/(QN|Q)$} $pin] && [dict get $parts clock_to_q] == 0.0 && [dict get $parts cell_count] == 0} {
                    dict set parts clock_to_q $delay
                } elseif {[regexp {/(Y|QN|Q|CON|SN)$} $pin]} {
                    dict set parts cells [expr {[dict get $parts cells] + $delay}]
                    dict incr parts cell_count
                } else {
                    dict set parts wires [expr {[dict get $parts wires] + $delay}]
                }
            } elseif {$section eq "capture"} {
                dict set parts capture_clock $time
            }
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
            dict set parts arrival $time
            set section capture
        } elseif {$section eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (core_clk|pclk) \(rise edge\)} $line -> edge]} {
            dict set parts edge $edge
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
            dict set parts uncertainty $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set parts credit $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay} $line -> delay]} {
            dict set parts external $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time} $line -> delay]} {
            dict set parts library $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
            dict set parts required $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            dict set parts slack $slack
        }
    }
    if {[dict get $parts arrival] == 0.0 || ![dict exists $parts edge]} {
        error "unread path report from $start to $end"
    }
    # The capture clock's arrival counts from its own edge.
    dict set parts capture_clock [expr {[dict get $parts capture_clock] - [dict get $parts edge]}]
    return $parts
}

set groups [list \
    decisions [list -to [get_ports {dec_data[*] dec_valid}]] \
    samples [list -from [get_ports {smp_data[*] smp_valid}]]]
puts $output [format "%-9s %-5s %-6s %-6s %8s %8s %8s %9s %8s %8s %8s %8s %8s %8s %8s %8s  %s" group check corner \
    credit clock ck_to_q cells "(count)" wires in_delay capture uncert credit out_delay library slack path]
set reports ""
foreach {group selection} $groups {
    foreach {side check scene} {max setup ss min hold ff max setup ff min hold ss} {
        foreach credit {1 0} {
            set ::sta_crpr_enabled $credit
            with_output_to_variable text {report_checks -path_delay $side -scenes $scene {*}$selection \
                -format full_clock_expanded -fields {input_pins} -digits 1}
            set parts [split_path $text]
            puts $output [format "%-9s %-5s %-6s %-6s %8.1f %8.1f %8.1f %9s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
                $group $check $scene [expr {$credit ? "with" : "none"}] [dict get $parts launch_clock] \
                [dict get $parts clock_to_q] [dict get $parts cells] "([dict get $parts cell_count])" \
                [dict get $parts wires] [dict get $parts input_delay] [dict get $parts capture_clock] \
                [dict get $parts uncertainty] [dict get $parts credit] [dict get $parts external] \
                [dict get $parts library] [dict get $parts slack] "[dict get $parts start] -> [dict get $parts end]"]
            append reports "### $group $check $scene credit $credit\n$text\n"
        }
    }
}
set ::sta_crpr_enabled 1
puts $output "\n$reports"
close $output
