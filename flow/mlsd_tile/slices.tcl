# Bit slices: the path-metric and survivor flops of every ACS step, placed and fixed ahead of global placement.
# Each step owns one column. Its rows are bit-major, bit b of states 0 to 3 in four neighbouring rows, path metrics first
# and survivors after them. The rows of one bit line up across all columns, so the metric of a step reaches the next
# step's compares across one column boundary. The stack sits at the middle of the core's height.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
set site [[[lindex $rows 0 0] getSite] getWidth]

# flops by name: {array step kind index} for each instance
set flops {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(forward|backward)_step\[([0-9]+)\]\.u_acs\.(path_metric|survivor)\[([0-9]+)\]} $name -> array step kind index]} {
        dict set flops $inst [list $array $step $kind $index]
    }
}
if {![dict size $flops]} {
    error "slices.tcl finds no path-metric or survivor flops"
}

# bits a state of each kind in each step
set width {}
dict for {inst key} $flops {
    lassign $key array step kind index
    dict incr width "$array $step $kind"
}
set survivor_rows 0
dict for {key count} $width {
    if {$count % 4} {
        error "$key has $count flops, not four states"
    }
    dict set width $key [expr {$count / 4}]
    if {[lindex $key 2] eq "survivor"} {
        set survivor_rows [expr {max($survivor_rows, $count)}]
    }
}
set metric_rows [expr {4 * [dict get $width "forward 1 path_metric"]}]
set first_row [expr {([llength $rows] - $metric_rows - $survivor_rows) / 2}]

# cells already placed (taps and end caps) by row
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# place each flop in the middle of its column, or the nearest free sites in that row
set lines {}
dict for {inst key} $flops {
    lassign $key array step kind index
    set bits [dict get $width "$array $step $kind"]
    set state [expr {$index / $bits}]
    set bit [expr {$index % $bits}]
    set row [expr {$first_row + 4 * $bit + $state + ($kind eq "survivor" ? $metric_rows : 0)}]
    lassign [lindex $rows $row] row_object y
    lassign [slice_column [step_column $array $step]] x0 x1

    set flop_width [[$inst getMaster] getWidth]
    set middle [expr {$x0 + $site * ((($x1 - $x0 - $flop_width) / 2) / $site)}]
    set x ""
    for {set shift 0} {$shift < ($x1 - $x0) / $site && $x eq ""} {incr shift} {
        foreach try [list [expr {$middle + $shift * $site}] [expr {$middle - $shift * $site}]] {
            if {$try < $x0 || $try + $flop_width > $x1} {
                continue
            }
            set clear 1
            foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                if {$try < [lindex $span 1] && $try + $flop_width > [lindex $span 0]} {
                    set clear 0
                }
            }
            if {$clear} {
                set x $try
                break
            }
        }
    }
    if {$x eq ""} {
        error "no room for [$inst getName] in row $row of column [step_column $array $step]"
    }
    $inst setOrient [$row_object getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $flop_width}]]
    lappend lines [list [string map {\\ {}} [$inst getName]] $array $step $state $bit \
        [format %.3f [expr {$x0 / $micron}]] [format %.3f [expr {$x1 / $micron}]] $row \
        [format %.3f [expr {$x / $micron}]] [format %.3f [expr {$y / $micron}]]]
}

# placement report
set report [open $build_dir/3_place_slices.rpt w]
puts $report [format "%-48s %-8s %4s %5s %3s %17s %4s %17s" flop array step state bit "column x (um)" row "placed x y (um)"]
foreach line [lsort -dictionary $lines] {
    lassign $line name array step state bit x0 x1 row x y
    puts $report [format "%-48s %-8s %4d %5d %3d %8s-%-8s %4d %8s %8s" $name $array $step $state $bit $x0 $x1 $row $x $y]
}
close $report
