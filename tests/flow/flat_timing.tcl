# Flat timing of the top with its twelve tiles, from each level's final netlist and parasitics

source flow/lib/asap7.tcl
set_thread_count $::env(FLAT_THREADS)

set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set out_dir $::env(FLAT_DIR)
set corners {ss ff}
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# design
# The tiles keep their hierarchy, because a block's parasitics are read under its instance name. Linking makes each
# tile a module of its own (mlsd_tile_u_tile_1 and so on).
read_kit_corners $corners
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier mlsd_top
set_kit_rc

set tiles {}
for {set index 0} {$index < 12} {incr index} {
    set cell [get_cells -quiet u_tile_$index]
    if {$cell eq "" || ![string match mlsd_tile* [get_property $cell ref_name]]} {
        error "the top has no tile u_tile_$index"
    }
    lappend tiles u_tile_$index
}

# parasitics, each corner its own copy
foreach corner $corners {
    read_spef -corner $corner $top_spef
    foreach tile $tiles {
        read_spef -corner $corner -path $tile $tile_spef
    }
}

# Every driver with a load must carry parasitics. The full adders' unused outputs drive nothing and have none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
        if {$unannotated <= 5} {
            puts "no parasitics: $name"
        }
    }
}
if {$unannotated} {
    fail "$unannotated loaded drivers have no parasitics"
}

# constraints: the top's functional mode, with the tree built
set ::clock_tree_built 1
read_sdc $sdc

# slack
# Worst setup at SS and hold at FF, of all paths and of those inside the tiles or across their boundary. A group
# with no path fails, since the selection then matches nothing.
set tile_registers [lsearch -all -inline -glob [lmap cell [all_registers -cells] {get_full_name $cell}] u_tile_*]
set tile_inputs [get_pins [concat {*}[lmap tile $tiles {list $tile/win_data* $tile/lvl_data* $tile/margin_thresh* $tile/scan_in*}]]]
set tile_outputs [get_pins [concat {*}[lmap tile $tiles {list $tile/dec_sym* $tile/low_margin $tile/scan_out*}]]]
set groups [list \
    all {} \
    inside_tiles [list -from [get_cells $tile_registers] -to [get_cells $tile_registers]] \
    into_tiles [list -through $tile_inputs] \
    out_of_tiles [list -through $tile_outputs]]

set report [open $out_dir/paths.rpt w]
close $report
dict for {name selection} $groups {
    foreach {side corner check} {max ss setup min ff hold} {
        with_output_to_variable text {report_checks -path_delay $side -scenes $corner {*}$selection \
            -fields {slew cap fanout} -digits 1}
        set report [open $out_dir/paths.rpt a]
        puts $report "### $name, $check at $corner\n$text"
        close $report
        # The report holds the worst path of each path group, so the least of them counts.
        set slack ""
        foreach block [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
            if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> value]
                && ($slack eq "" || $value < $slack)} {
                set slack $value
                regexp -line {^Endpoint: (\S+)} $block -> endpoint
            }
        }
        if {$slack eq ""} {
            fail "$name: no $check path at $corner"
            continue
        }
        puts [format "%-13s %-5s %s: slack %7.1f ps, endpoint %s" $name $check $corner $slack $endpoint]
        if {$slack < 0} {
            fail "$name: $check slack $slack ps at $corner, endpoint $endpoint"
        }
    }
}

# clock arrivals
# The rising arrival at a register's clock pin, midway between early and late, as the port budgets count it.
proc arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The window of the sign-off clock check on ASAP7: 5% of the period or 30 ps about the mean, whichever is wider.
proc window {clock} {
    expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}
}

# port registers: those that a port other than a clock or a static test control reaches, or is reached from
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set port_registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk pclk scan_en scan_mode}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -flat -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -flat -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
            dict set port_registers $name 1
        }
    }
}

foreach clock {core_clk pclk} {
    set window [window $clock]
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach corner $corners {
        set port_arrivals {}
        set all_arrivals {}
        foreach pin $pins {
            set time [arrival $pin $clock $corner]
            lappend all_arrivals $time
            if {[dict exists $port_registers [file dirname [get_full_name $pin]]]} {
                lappend port_arrivals $time
            }
        }
        if {![llength $port_arrivals]} {
            fail "$clock has no port registers"
            continue
        }
        set port_mean [mean $port_arrivals]
        set low [expr {[tcl::mathfunc::min {*}$port_arrivals] - $port_mean}]
        set high [expr {[tcl::mathfunc::max {*}$port_arrivals] - $port_mean}]
        puts [format "port registers of %s at %s: %d, %+.1f to %+.1f ps of their mean %.1f ps (all %d registers %.1f ps), window %.1f ps" \
            $clock $corner [llength $port_arrivals] $low $high $port_mean [llength $all_arrivals] [mean $all_arrivals] $window]
        if {max(-$low, $high) > $window} {
            fail [format "port registers of %s at %s spread %+.1f to %+.1f ps about their mean" $clock $corner $low $high]
        }
    }
}

# tile registers against the hub's
# Each tile's registers are clocked through its clock gate and its own tree, and must land with the hub's, within
# the same window as the port registers.
set window [window core_clk]
set pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
foreach corner $corners {
    set by_tile {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set owner hub
        regexp {^(u_tile_[0-9]+)/} $name -> owner
        dict lappend by_tile $owner [arrival $pin core_clk $corner]
    }
    set hub_mean [mean [dict get $by_tile hub]]
    puts [format "hub registers at %s: %d, mean %.1f ps" $corner [llength [dict get $by_tile hub]] $hub_mean]
    foreach tile $tiles {
        if {![dict exists $by_tile $tile]} {
            fail "$tile has no registers on core_clk at $corner"
            continue
        }
        set times [dict get $by_tile $tile]
        set offset [expr {[mean $times] - $hub_mean}]
        puts [format "  %-9s %4d registers, mean %+6.1f ps of the hub's, from %+6.1f to %+6.1f ps" $tile [llength $times] \
            $offset [expr {[tcl::mathfunc::min {*}$times] - $hub_mean}] [expr {[tcl::mathfunc::max {*}$times] - $hub_mean}]]
        if {abs($offset) > $window} {
            fail [format "%s registers at %s land %+.1f ps from the hub's, window %.1f ps" $tile $corner $offset $window]
        }
    }
}

if {[llength $failures]} {
    puts "FLAT FAIL: [llength $failures] misses"
    exit 1
}
puts "FLAT PASS"
