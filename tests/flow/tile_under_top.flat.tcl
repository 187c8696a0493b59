# Flat timing of the top and its twelve tiles at one corner, with a tile's parasitics chosen for each instance

source flow/lib/asap7.tcl
source tests/flow/kit_vt.tcl
set_thread_count $::env(UNDER_TOP_THREADS)

set corner $::env(UNDER_TOP_CORNER)
set slot $::env(UNDER_TOP_SLOT)
set tile_netlist $::env(UNDER_TOP_TILE_NETLIST)
set tile_spef $::env(UNDER_TOP_TILE_SPEF)
set top_netlist $::env(UNDER_TOP_NETLIST)
set top_spef $::env(UNDER_TOP_TOP_SPEF)
set sdc $::env(UNDER_TOP_SDC)
set report $::env(UNDER_TOP_REPORT)

# instance=SPEF pairs that replace the tile's own parasitics
set loaded {}
foreach pair $::env(UNDER_TOP_LOADED) {
    lassign [split $pair =] instance file
    dict set loaded $instance $file
}
foreach file [concat $tile_netlist $tile_spef $top_netlist $top_spef $sdc [dict values $loaded]] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

# design
# The tiles keep their hierarchy, so that each tile's parasitics are read under its instance name.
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
foreach instance [dict keys $loaded] {
    if {$instance ni $tiles} {
        error "no tile $instance to load"
    }
}
if {$slot ni $tiles} {
    error "no tile $slot to report"
}

# parasitics
read_spef $top_spef
foreach tile $tiles {
    if {[dict exists $loaded $tile]} {
        read_spef -path $tile [dict get $loaded $tile]
    } else {
        read_spef -path $tile $tile_spef
    }
}
puts "loaded tiles: [lsort -dictionary [dict keys $loaded]]"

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
    }
}
if {$unannotated} {
    error "$unannotated loaded drivers have no parasitics"
}

# constraints: the top's functional mode, with the tree built
set ::clock_tree_built 1
read_sdc $sdc

# slack
# All paths, the paths between registers of any tile, and those between registers of the heaviest slot
set tile_registers [lsearch -all -inline -glob [lmap cell [all_registers -cells] {get_full_name $cell}] u_tile_*]
set slot_registers [lsearch -all -inline -glob $tile_registers $slot/*]
set groups [list \
    all {} \
    inside_tiles [list -from [get_cells $tile_registers] -to [get_cells $tile_registers]] \
    inside_slot [list -from [get_cells $slot_registers] -to [get_cells $slot_registers]]]
set side [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$corner eq "ss" ? "setup" : "hold"}]

set file [open $report w]
close $file
dict for {name selection} $groups {
    with_output_to_variable text {report_checks -path_delay $side {*}$selection -fields {slew cap fanout} -digits 1}
    set file [open $report a]
    puts $file "### $name, $check at $corner\n$text"
    close $file
    set slack ""
    foreach block [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
        if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> value]
            && ($slack eq "" || $value < $slack)} {
            set slack $value
            regexp -line {^Endpoint: (\S+)} $block -> endpoint
        }
    }
    if {$slack eq ""} {
        error "$name: no $check path at $corner"
    }
    puts [format "FLAT %s %s %s: slack %.1f ps, endpoint %s" $name $check $corner $slack $endpoint]
}

# port groups, as the model check groups them, in sign-off's reading and without the credit of the clock path that a
# port register shares with the budgets' reference register
set port_groups [list \
    samples [list [list -from [get_ports {smp_data[*] smp_valid}]]] \
    decisions [list [list -to [get_ports {dec_data[*] dec_valid}]]] \
    apb [list [list -from [get_ports {psel penable pwrite paddr[*] pwdata[*]}]] \
        [list -to [get_ports {prdata[*] pready pslverr}]]] \
    scan [list [list -from [get_ports {scan_in[*]}]] [list -to [get_ports {scan_out[*]}]]]]
proc port_slack {selections side} {
    set worst ""
    set endpoint ""
    foreach selection $selections {
        foreach path_end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {[$path_end slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint [get_full_name [[$path_end path] pin]]
            }
        }
    }
    if {$worst eq ""} {
        error "no $side path for $selections"
    }
    return [list $worst $endpoint]
}
dict for {name selections} $port_groups {
    lassign [port_slack $selections $side] credited endpoint
    set ::sta_crpr_enabled 0
    lassign [port_slack $selections $side] plain plain_endpoint
    set ::sta_crpr_enabled 1
    puts [format "PORTS %s %s %s: slack %.1f ps, without the credit %.1f ps, endpoint %s" $name $check $corner \
        $credited $plain $plain_endpoint]
}
