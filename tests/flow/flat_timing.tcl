# Flat timing of the top with its twelve tiles, from each level's final netlist and parasitics

source flow/lib/asap7.tcl
source tests/flow/kit_vt.tcl
set_thread_count $::env(FLAT_THREADS)

set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set out_dir $::env(FLAT_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func bypass shift} || $corner ni {ss ff}} {
    error "no flat timing for mode $mode at corner $corner"
}
set failures {}

proc note {text} {
    global mode corner
    puts "$mode $corner: $text"
}

proc fail {message} {
    global failures mode corner
    lappend failures $message
    puts "FAIL: $mode $corner: $message"
}

# design
# One corner a session. With SS and FF loaded together, a clock's latency or a view can take the other corner's
# delays, which hides hold misses. The tiles keep their hierarchy, because a block's parasitics are read under its
# instance name. Linking makes each tile a module of its own (mlsd_tile_u_tile_1 and so on).
read_kit $corner
if {[netlists_hold_slvt [list $tile_netlist $top_netlist]]} {
    read_lef $kit_slvt_lef
    read_kit_slvt_liberty $corner
}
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

# parasitics
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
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

# constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $sdc

# unclocked registers
# Bypass stops every tile clock at its gate, so there exactly the tiles' registers must see no clock, and in func
# and shift every register must see one. A clock pin that case analysis holds constant still lists the clock as
# arriving, so its held value is read too.
set tile_registers {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set register [file dirname [get_full_name $pin]]
    if {[string match u_tile_* $register]} {
        lappend tile_registers $register
    }
    if {![llength [get_property $pin clocks]] || [sta::pin_sim_logic_value $pin] in {0 1}} {
        dict set unclocked $register 1
    }
}
set expected [expr {$mode eq "bypass" ? $tile_registers : {}}]
set missing [lmap register $expected {
    if {[dict exists $unclocked $register]} continue
    set register
}]
set others [dict keys [dict remove $unclocked {*}$expected]]
note [format "unclocked registers %d, expected %d (tile registers %d), clocked of those %d, others unclocked %d" \
    [dict size $unclocked] [llength $expected] [llength $tile_registers] [llength $missing] [llength $others]]
foreach register [lrange $missing 0 4] {
    puts "  clocked, expected unclocked: $register"
}
foreach register [lrange $others 0 4] {
    puts "  unclocked, not expected: $register"
}
if {[llength $missing] || [llength $others]} {
    fail "[llength $missing] registers clocked that should not be, [llength $others] unclocked that should not be"
}

# slack groups
# Setup at SS or hold at FF, of all paths and of chosen ones. A group with no path fails, since the selection then
# matches nothing. In bypass the tiles' registers have no clock, so only the top's own paths are left to time.
set inside_tiles [list -from [get_cells $tile_registers] -to [get_cells $tile_registers]]
set tile_pins [dict create]
foreach port {win_data lvl_data margin_thresh scan_in dec_sym low_margin scan_out} {
    dict set tile_pins $port [get_pins [lmap tile $tiles {string cat $tile/$port*}]]
}
set into_tiles [concat {*}[lmap port {win_data lvl_data margin_thresh scan_in} {dict get $tile_pins $port}]]
set out_of_tiles [concat {*}[lmap port {dec_sym low_margin scan_out} {dict get $tile_pins $port}]]
switch $mode {
    func {
        set groups [list all {} inside_tiles $inside_tiles \
            into_tiles [list -through $into_tiles] out_of_tiles [list -through $out_of_tiles]]
    }
    shift {
        # chain paths across the tile edges
        set groups [list all {} inside_tiles $inside_tiles \
            chain_into_tiles [list -through [dict get $tile_pins scan_in]] \
            chain_out_of_tiles [list -through [dict get $tile_pins scan_out]]]
    }
    bypass {
        set groups [list all {}]
    }
}

lassign [dict get {ss {max setup} ff {min hold}} $corner] side check
set report [open $out_dir/paths.rpt w]
dict for {name selection} $groups {
    with_output_to_variable text {report_checks -path_delay $side {*}$selection -fields {slew cap fanout} -digits 1}
    puts $report "### $name, $check at $corner in $mode\n$text"
    # The report holds the worst path of each path group, so the least of them counts.
    set slack ""
    foreach block [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
        if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> value]
            && ($slack eq "" || $value < $slack)} {
            set slack $value
            regexp {^\s*(\S+)} $block -> startpoint
            regexp -line {^Endpoint: (\S+)} $block -> endpoint
        }
    }
    if {$slack eq ""} {
        fail "$name: no $check path"
        continue
    }
    note [format "%-18s %-5s slack %7.1f ps, from %s to %s" $name $check $slack $startpoint $endpoint]
    if {$slack < 0} {
        fail "$name: $check slack $slack ps, from $startpoint to $endpoint"
    }
}
close $report

# The rising arrival at a register's clock pin, midway between early and late, as the port budgets count it.
proc arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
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

# clock arrivals
# Func and shift. In shift the chain ends are port paths, and the tile clocks pass their gates on the test enable.
# Bypass has no tile clocks, and the hub's tree is the one that func checks.
if {$mode ne "bypass"} {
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
        set port_arrivals {}
        set all_arrivals {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set time [arrival $pin $clock]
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
        note [format "port registers of %s: %d, %+.1f to %+.1f ps of their mean %.1f ps (all %d registers %.1f ps), window %.1f ps" \
            $clock [llength $port_arrivals] $low $high $port_mean [llength $all_arrivals] [mean $all_arrivals] $window]
        if {max(-$low, $high) > $window} {
            fail [format "port registers of %s spread %+.1f to %+.1f ps about their mean" $clock $low $high]
        }
    }

    # tile registers against the hub's
    # Each tile's registers are clocked through its clock gate and its own tree, and must land with the hub's, within
    # the same window as the port registers.
    set window [window core_clk]
    set by_tile {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set owner hub
        regexp {^(u_tile_[0-9]+)/} $name -> owner
        dict lappend by_tile $owner [arrival $pin core_clk]
    }
    set hub_mean [mean [dict get $by_tile hub]]
    note [format "hub registers: %d, mean %.1f ps" [llength [dict get $by_tile hub]] $hub_mean]
    foreach tile $tiles {
        if {![dict exists $by_tile $tile]} {
            fail "$tile has no registers on core_clk"
            continue
        }
        set times [dict get $by_tile $tile]
        set offset [expr {[mean $times] - $hub_mean}]
        note [format "  %-9s %4d registers, mean %+6.1f ps of the hub's, from %+6.1f to %+6.1f ps" $tile [llength $times] \
            $offset [expr {[tcl::mathfunc::min {*}$times] - $hub_mean}] [expr {[tcl::mathfunc::max {*}$times] - $hub_mean}]]
        if {abs($offset) > $window} {
            fail [format "%s registers land %+.1f ps from the hub's, window %.1f ps" $tile $offset $window]
        }
    }
}

if {[llength $failures]} {
    puts "FLAT FAIL: [llength $failures] misses"
    exit 1
}
puts "FLAT PASS"
