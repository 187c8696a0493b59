# Reports shared by the top's stages

# Clock spread of the port registers, the top's registers that a port reaches or is reached from, against the mean
# of all the clock's registers, which is where the port budgets count from. The static test controls are left out.
proc report_port_registers {corners} {
    set registers {}
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name in {core_clk pclk scan_en scan_mode}} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            if {[get_full_name $cell] eq "" || [get_property $cell is_macro]} {
                continue
            }
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne ""} {
                dict set registers [get_full_name $clock_pin] 1
            }
        }
    }
    foreach clock {core_clk pclk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            if {$corner ni $corners} {
                continue
            }
            set mean [::clock_arrival::mean $pins]
            set count 0
            set low 1e9
            set high -1e9
            dict for {pin arrival} $pins {
                if {![dict exists $registers [get_full_name $pin]]} {
                    continue
                }
                incr count
                set low [expr {min($low, $arrival - $mean)}]
                set high [expr {max($high, $arrival - $mean)}]
            }
            puts [format "port registers of %s at %s: %d, from %+.1f to %+.1f ps of the mean %.1f ps" \
                $clock $corner $count $low $high $mean]
        }
    }
}

# Placed cells of the top's own: everything but the tiles, taps and fill.
proc report_top_cells {} {
    set count 0
    set area 0.0
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    }
    puts [format "top cells: %d placed, %.1f um2, taps and fill left out" $count $area]
}

# Worst paths of the top's own kinds: transport (hub to the tile windows, levels and threshold), the decision hop
# (tile decisions to the output register), the port paths, and the gating checks at the tile clock gates.
proc report_top_paths {report corners} {
    set setup_corner [lindex $corners 0]
    set hold_corner [lindex $corners end]
    set fields {slew cap fanout}
    set groups [list \
        transport_windows [list -to [get_pins u_tile_*/win_data*]] \
        transport_levels [list -to [get_pins {u_tile_*/lvl_data* u_tile_*/margin_thresh*}]] \
        decision_hop [list -through [get_pins u_tile_*/dec_sym*]] \
        sample_inputs [list -from [get_ports {smp_data[*] smp_valid}]] \
        decision_outputs [list -to [get_ports {dec_data[*] dec_valid}]] \
        apb_inputs [list -from [get_ports {psel penable pwrite paddr[*] pwdata[*]}]] \
        apb_outputs [list -to [get_ports {prdata[*] pready pslverr}]] \
        gating [list -to [get_pins u_clock_gate_*.u_icg/ENA]]]
    set channel [open $report w]
    close $channel
    dict for {name selection} $groups {
        foreach {side corner} [list max $setup_corner min $hold_corner] {
            with_output_to_variable text {report_checks -path_delay $side -scenes $corner {*}$selection \
                -fields $fields -digits 1 -format full_clock_expanded}
            set channel [open $report a]
            puts $channel "### $name, $side, $corner\n$text"
            close $channel
            set slack ""
            regexp {(-?[0-9.]+)\s+slack} $text -> slack
            puts [format "%-18s %s %s: slack %s ps" $name $side $corner $slack]
        }
    }
}
