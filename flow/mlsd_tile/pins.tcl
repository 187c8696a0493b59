# Signal pins, all on the north edge, which faces the hub's row (rows 3 and 4 hold the tile mirrored about x).
# Each window sample sits above the slice column that reads it, and the decisions above the merge. The level bus spreads
# evenly over the edge in bit order, and the threshold, clock, scan enable and chain ends fill in between.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set left [expr {[$core xMin] / $micron}]
set right [expr {[$core xMax] / $micron}]
set edge [expr {[$die yMax] / $micron}]

# slots every fourth M3 track
set track_offset 0.009
set track_pitch 0.036
set slot_pitch [expr {4 * $track_pitch}]
set first [expr {int(ceil(($left - $track_offset) / $slot_pitch))}]
set last [expr {int(floor(($right - $track_offset) / $slot_pitch))}]
set free {}
for {set slot $first} {$slot <= $last} {incr slot} {
    dict set free $slot 1
}

proc column_middle {index} {
    global micron
    lassign [slice_column $index] x0 x1
    expr {($x0 + $x1) / 2.0 / $micron}
}

# Groups take neighbouring slots, centred on their column. Single pins take the free slot nearest to where they
# want to be, in the order given.
set groups {}
set steps [slice_steps]
for {set position 0} {$position < 2 * $steps} {incr position} {
    set bits {}
    for {set bit 0} {$bit < 7} {incr bit} {
        lappend bits "win_data\[[expr {7 * $position + $bit}]\]"
    }
    lappend groups [column_middle [window_column $position]] $bits
}
set merge [column_middle $steps]
set bits {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend bits "dec_sym\[$bit\]"
}
lappend bits low_margin
lappend groups $merge $bits

set singles {}
lappend singles clk $merge scan_en $merge
for {set bit 0} {$bit < 7} {incr bit} {
    lappend singles "margin_thresh\[$bit\]" $merge
}
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend singles "scan_in\[$chain\]" [expr {$left + ($chain + 0.25) * ($right - $left) / $chains}]
    lappend singles "scan_out\[$chain\]" [expr {$left + ($chain + 0.75) * ($right - $left) / $chains}]
}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend singles "lvl_data\[$bit\]" [expr {$left + ($bit + 0.5) * ($right - $left) / 128}]
}

set slot_of {}
foreach {middle pins} $groups {
    set start [expr {int(round(($middle - $track_offset) / $slot_pitch)) - [llength $pins] / 2}]
    foreach pin $pins {
        dict set slot_of $pin $start
        dict unset free $start
        incr start
    }
}
foreach {pin want} $singles {
    set best ""
    foreach slot [dict keys $free] {
        set distance [expr {abs($track_offset + $slot * $slot_pitch - $want)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $slot
            set best_distance $distance
        }
    }
    dict set slot_of $pin $best
    dict unset free $best
}

if {[dict size $slot_of] != [llength [get_ports *]]} {
    error "pins.tcl places [dict size $slot_of] of [llength [get_ports *]] ports"
}
# The location is the pin's centre, so it stands half its length below the edge to lie inside the die.
set pin_length 0.144
dict for {pin slot} $slot_of {
    place_pin -pin_name $pin -layer M3 -location [list [expr {$track_offset + $slot * $slot_pitch}] [expr {$edge - $pin_length / 2}]] \
        -pin_size [list 0.018 $pin_length]
}
