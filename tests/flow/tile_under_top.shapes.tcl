# The top's M6 and M7 shapes over each tile slot, in the tile's own coordinates, and the slot that has most of them

source flow/lib/asap7.tcl
set_thread_count $::env(UNDER_TOP_THREADS)

set out_dir $::env(UNDER_TOP_DIR)
foreach file [list $::env(UNDER_TOP_TILE_LEF) $::env(UNDER_TOP_DB)] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $::env(UNDER_TOP_TILE_LEF)
read_db $::env(UNDER_TOP_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set layers {M6 M7}

# slots
# The database gives each tile's orientation. A shape is taken into the tile's frame by the inverse of that
# placement, which a pin of every tile must confirm before any shape is counted.
set slots {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "mlsd_tile"} {
        continue
    }
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX}} {
        error "[$inst getName] is placed $orientation, which this script does not map"
    }
    set box [$inst getBBox]
    dict set slots [$inst getName] [list $orientation [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $slots] != 12} {
    error "expected 12 tiles in the top, found [dict size $slots]"
}

# top box to tile box, for a slot {orientation x1 y1 x2 y2}
proc to_tile {slot x1 y1 x2 y2} {
    lassign $slot orientation left bottom right top
    if {$orientation eq "MX"} {
        return [list [expr {$x1 - $left}] [expr {$top - $y2}] [expr {$x2 - $left}] [expr {$top - $y1}]]
    }
    list [expr {$x1 - $left}] [expr {$y1 - $bottom}] [expr {$x2 - $left}] [expr {$y2 - $bottom}]
}

foreach inst [$block getInsts] {
    if {![dict exists $slots [$inst getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set placed [$iterm getBBox]
    set drawn [[$iterm getMTerm] getBBox]
    set mapped [to_tile [dict get $slots [$inst getName]] [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
    set expected [list [$drawn xMin] [$drawn yMin] [$drawn xMax] [$drawn yMax]]
    if {$mapped ne $expected} {
        error "[$inst getName]: clk maps to $mapped, the tile draws it at $expected"
    }
}

# The part of a box over a slot, or nothing
proc clip {slot x1 y1 x2 y2} {
    lassign $slot orientation left bottom right top
    set x1 [expr {max($x1, $left)}]
    set y1 [expr {max($y1, $bottom)}]
    set x2 [expr {min($x2, $right)}]
    set y2 [expr {min($y2, $top)}]
    if {$x2 <= $x1 || $y2 <= $y1} {
        return {}
    }
    list $x1 $y1 $x2 $y2
}

# Length along the layer's direction: M6 runs east-west, M7 north-south.
proc run_length {layer box} {
    lassign $box x1 y1 x2 y2
    expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" ? $x2 - $x1 : $y2 - $y1}
}

# shapes by slot
# Signal wires keep their net's name, straps their supply's. Vias are left out, since their M6 and M7 pads lie on
# the wires and straps that they join.
set shapes {}
set lengths {}
dict for {name slot} $slots {
    foreach layer $layers {
        foreach kind {wire strap} {
            dict set lengths $name $layer $kind 0
        }
    }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} {
            continue
        }
        dict for {name slot} $slots {
            set box [clip $slot [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$box eq {}} {
                continue
            }
            dict lappend shapes $name [list wire [$net getName] $layer {*}[to_tile $slot {*}$box]]
            dict set lengths $name $layer wire [expr {[dict get $lengths $name $layer wire] + [run_length $layer $box]}]
        }
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni $layers} {
                continue
            }
            dict for {name slot} $slots {
                set box [clip $slot [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {$box eq {}} {
                    continue
                }
                dict lappend shapes $name [list strap [$net getName] $layer {*}[to_tile $slot {*}$box]]
                dict set lengths $name $layer strap [expr {[dict get $lengths $name $layer strap] + [run_length $layer $box]}]
            }
        }
    }
}

# lengths by slot, and the heaviest
set heaviest ""
set most -1
set table [open $out_dir/slots.txt w]
puts $table "slot orientation m6_wire_um m7_wire_um m6_strap_um m7_strap_um total_um shapes"
foreach name [lsort -dictionary [dict keys $slots]] {
    set slot [dict get $slots $name]
    set total 0
    set fields {}
    foreach kind {wire strap} {
        foreach layer $layers {
            set length [dict get $lengths $name $layer $kind]
            lappend fields [format %.1f [expr {$length / $micron}]]
            incr total $length
        }
    }
    set count [expr {[dict exists $shapes $name] ? [llength [dict get $shapes $name]] : 0}]
    puts $table "$name [lindex $slot 0] [join $fields] [format %.1f [expr {$total / $micron}]] $count"
    if {$total > $most} {
        set most $total
        set heaviest $name
    }
}
close $table

dict for {name slot} $slots {
    set file [open $out_dir/shapes_$name.txt w]
    puts $file "# $name [lindex $slot 0]: kind net layer x1 y1 x2 y2, in tile DBU"
    if {[dict exists $shapes $name]} {
        puts $file [join [dict get $shapes $name] \n]
    }
    close $file
}
set file [open $out_dir/heaviest.txt w]
puts $file $heaviest
close $file
puts [format "heaviest slot: %s, %.1f um of M6 and M7" $heaviest [expr {$most / $micron}]]
