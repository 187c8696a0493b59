# The top's M6 straps over a tile, which feed the tile's M5 straps where they cross them.
# The offsets count from the tile's mid-height, so a copy mirrored about x (rows 3 and 4) sees the same straps.
# VSS lies at mid-height and every pitch from it, VDD halfway between, so each rail has a strap every pitch.
# VDD also gets a pair of straps 1.08 um either side of mid-height. The top's sign-off draws each tile's whole
# current from the middle of its M5 straps, and with VDD fed only half a pitch away, 7.4 um of 0.12 um M5 took
# 16 mV of the top's 2%.

set m6_limit 16.0
set m6_offset {VSS 0.0 VDD 0.5}
set m6_middle {VSS {} VDD {-1.08 1.08}}
set m6_width 0.288

# The pitch is the largest up to 16 um that puts the outer VSS straps about 1 um inside the die's edges. With a fixed
# 16 um, a tile 61 um high left 14 um of each VSS strap end fed from one side, and VSS dropped 2.5 times as much as
# VDD. The pitch depends on the height alone, so the tile and the top derive the same straps.
proc m6_pitch {height} {
    global m6_limit
    set reach [expr {$height / 2.0 - 1.0}]
    set steps [expr {int(ceil($reach / $m6_limit))}]
    expr {floor($reach / $steps / 0.008) * 0.008}
}

# centre lines of one net's straps, in um from the tile's lower edge, for a tile of this height
# whose M5 straps run from bottom to top (the core's lower and upper edges)
proc m6_strap_lines {net height bottom top} {
    global m6_offset m6_middle m6_width
    set pitch [m6_pitch $height]
    set middle [expr {$height / 2.0}]
    set reach [expr {int(ceil($height / $pitch)) + 1}]
    set lines {}
    for {set step -$reach} {$step <= $reach} {incr step} {
        lappend lines [expr {$middle + ([dict get $m6_offset $net] + $step) * $pitch}]
    }
    foreach offset [dict get $m6_middle $net] {
        lappend lines [expr {$middle + $offset}]
    }
    set kept {}
    foreach y [lsort -real $lines] {
        if {$y - $m6_width / 2 >= $bottom && $y + $m6_width / 2 <= $top} {
            lappend kept [format %.3f $y]
        }
    }
    return $kept
}

# feed points {net layer x y} in um: the centre of each crossing of a top strap with one of the tile's M5 straps
proc m6_feed_points {} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set height [expr {([$die yMax] - [$die yMin]) / $micron}]
    set points {}
    foreach net {VDD VSS} {
        set lines [m6_strap_lines $net $height [expr {[$core yMin] / $micron}] [expr {[$core yMax] / $micron}]]
        set straps {}
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                    continue
                }
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
            }
        }
        foreach x [lsort -real -unique $straps] {
            foreach y $lines {
                lappend points [list $net M5 [format %.3f $x] [format %.3f $y]]
            }
        }
    }
    return $points
}
