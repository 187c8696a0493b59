# Bit slices of the routed tile: each path-metric and survivor flop with the column and row that the slice script
# gave it at placement, and where it stands on the final database

source flow/mlsd_tile/setup.tcl
read_db $build_dir/6_final.odb

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# assignments, from the report that the slice script wrote at placement
set assigned {}
set channel [open $build_dir/3_place_slices.rpt]
set header [gets $channel]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set pattern {^(\S+)\s+(forward|backward)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+)-(\S+)\s+(\d+)\s}
    if {![regexp $pattern $line -> name array step state bit x0 x1 row]} {
        error "unread line in 3_place_slices.rpt: $line"
    }
    dict set assigned $name [list $array $step $state $bit $x0 $x1 $row]
}
close $channel

# every slice flop of the final database, at its placed location
set lines {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set slice_flop {^(forward|backward)_step\[[0-9]+\]\.u_acs\.(path_metric|survivor)\[[0-9]+\]}
    if {![regexp $slice_flop $name] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $assigned $name]} {
        error "$name has no slice in 3_place_slices.rpt"
    }
    if {![$inst isPlaced]} {
        error "$name is not placed"
    }
    lassign [dict get $assigned $name] array step state bit x0 x1 row
    lassign [$inst getLocation] x y
    lappend lines [list $name $array $step $state $bit $x0 $x1 $row \
        [format %.3f [expr {$x / $micron}]] [format %.3f [expr {$y / $micron}]]]
    dict unset assigned $name
}
if {[dict size $assigned]} {
    error "[dict size $assigned] assigned flops are not in the final database, [lindex [dict keys $assigned] 0] first"
}

# same columns as the slice script's own report
set report [open $::env(HANDOFF_SLICES_REPORT) w]
puts $report $header
foreach line [lsort -dictionary $lines] {
    lassign $line name array step state bit x0 x1 row x y
    puts $report [format "%-48s %-8s %4d %5d %3d %8s-%-8s %4d %8s %8s" \
        $name $array $step $state $bit $x0 $x1 $row $x $y]
}
close $report
puts "slice report: [llength $lines] flops"
