# Power grid from the cell rails to bump pads on M9. The tiles' supply pins are their M5 straps, which the top's
# M6 straps cross at the tile's own feed lines (m6_feed.tcl). M7 runs over everything, M8 and M9 carry the bumps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE

# rails and M5 straps of the top's own rows, in the hub, the channels and the margins
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35

# M6 feed lines
# Over each tile the straps lie on the tile's own feed lines, mirrored with the tile, so every slot matches the
# tile's drop check. The channels and margins get lines of their own wherever one net's lines would stand more
# than 16 um apart, kept clear of the tiles' M5 so that no tile gets a feed that its own check lacks. The strip
# under the notch in column 2 gets a line of each net.
set m6_gap_limit [dbu 16.0]
set m6_clear [dbu 0.6]
set m6_half [expr {[dbu $m6_width] / 2}]
set tile_m5 {}
foreach mpin [[$tile_master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5"} {
            lappend tile_m5 [$box yMin] [$box yMax]
        }
    }
}
set strap_bottom [tcl::mathfunc::min {*}$tile_m5]
set strap_top [tcl::mathfunc::max {*}$tile_m5]
set core_box [$block getCoreArea]

# bands free of tiles, bottom to top, as {low high}
set bands {}
set low [expr {[$core_box yMin] + $m6_half}]
foreach base $row_y {
    lappend bands [list $low [expr {$base + $strap_bottom - $m6_clear}]]
    set low [expr {$base + $strap_top + $m6_clear}]
}
lappend bands [list $low [expr {[$core_box yMax] - $m6_half}]]
set strip_low [expr {[lindex $row_y 2] + $tile_height + $m6_clear}]
set strip_high [expr {$notch_y - $core_space - $m6_half}]

set m6_lines {}
foreach net {VDD VSS} {
    set lines {}
    foreach row {0 1 2 3 4} {
        set base [lindex $row_y $row]
        foreach line [m6_strap_lines $net [um $tile_height] [um $strap_bottom] [um $strap_top]] {
            set line [dbu $line]
            lappend lines [expr {$row >= 3 ? $base + $tile_height - $line : $base + $line}]
        }
    }
    set share [expr {$net eq "VDD" ? 1 : 2}]
    lappend lines [expr {$strip_low + $share * ($strip_high - $strip_low) / 3}]
    set lines [lsort -integer $lines]

    # fill each gap over the limit evenly, then pull the new lines into the band that holds the gap
    set filled {}
    set previous [$core_box yMin]
    foreach line [concat $lines [$core_box yMax]] {
        set gap [expr {$line - $previous}]
        set parts [expr {($gap + $m6_gap_limit - 1) / $m6_gap_limit}]
        for {set part 1} {$part < $parts} {incr part} {
            set want [expr {$previous + $part * $gap / $parts}]
            foreach band $bands {
                lassign $band band_low band_high
                if {$band_low <= $line && $band_high >= $previous} {
                    set want [expr {min(max($want, $band_low), $band_high)}]
                }
            }
            lappend filled $want
        }
        lappend filled $line
        set previous $line
    }
    dict set m6_lines $net [lsort -integer -unique [lrange $filled 0 end-1]]
}

# no two lines of different nets closer than a micron, no gap of one net over the limit
foreach vdd [dict get $m6_lines VDD] {
    foreach vss [dict get $m6_lines VSS] {
        if {abs($vdd - $vss) < [dbu 1.0]} {
            error "M6 lines of VDD at [um $vdd] and VSS at [um $vss] are too close"
        }
    }
}
dict for {net lines} $m6_lines {
    foreach below [lrange $lines 0 end-1] above [lrange $lines 1 end] {
        if {$above - $below > $m6_gap_limit} {
            puts "M6 $net lines at [um $below] and [um $above] stand more than 16 um apart"
        }
    }
}

set m6_count 0
dict for {net lines} $m6_lines {
    foreach line $lines {
        add_pdn_stripe -grid top -layer M6 -width $m6_width -nets $net -number_of_straps 1 \
            -pitch [um $die_height] -offset [um [expr {$line - [$core_box yMin]}]]
        incr m6_count
    }
}
puts "M6 straps: $m6_count"

# M7 over everything, each rail every 12 um, which keeps the M6 runs between M7 feeds short under the hub's dense
# logic as well as over the tiles
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 5.456 -pitch 12.0 -offset 6.0
# The first VDD strap of that set stands over tile column 0, so the west margin with the sample input buffers was
# fed only along 8 um of M6. It gets a VDD strap of its own.
add_pdn_stripe -grid top -layer M7 -nets VDD -width 0.544 -number_of_straps 1 -pitch 12.0 -offset 2.5

# M8 and M9 carry power alone, so they are wide. M8 gives each rail a strap every 10 um, which feeds M7 every 10 um
# along its length. M9 gives each rail a band every 50 um, and the bumps stand on those. The kit allows no M9 wider
# than 2 um, so a band is four 2 um straps 3 um apart, 17 um across. The grid generator drops a strap that stands
# 2 um or less from the one before it.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 4.0 -extend_to_boundary
set bump_pitch 50.0
set band_offsets {-7.5 -2.5 2.5 7.5}
foreach band_offset $band_offsets {
    add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing [expr {$bump_pitch / 2 - 2.0}] -pitch $bump_pitch \
        -offset [expr {20.0 + $band_offset}] -extend_to_boundary
}

# The default via arrays break the kit's cut spacing from V6 up, so the cuts keep these pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M5 straps meet the M6 lines
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mlsd_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# bumps
# A 17 um bump on each M9 band every 50 um, centred on an M8 strap of its net. The VSS bumps sit half a pitch off
# the VDD ones both ways, so each rail's bumps lie on a 50 um lattice. Under each bump the four straps of its band
# are the net's pins, and so the power sources of the drop check.
set pad_half [dbu 8.5]
proc pad_inside {box} {
    global core_box notch_x notch_y core_space
    lassign $box x1 y1 x2 y2
    if {$x1 < [$core_box xMin] || $y1 < [$core_box yMin] || $x2 > [$core_box xMax] || $y2 > [$core_box yMax]} {
        return 0
    }
    expr {$x2 <= $notch_x - $core_space || $y2 <= $notch_y - $core_space}
}
proc strap_centres {net layer} {
    set centres {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {$layer eq "M9"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    lsort -integer -unique $centres
}

# M9 straps of a net by band: {band centre {strap centres}}
proc m9_bands {net} {
    set bands {}
    set band {}
    foreach x [strap_centres $net M9] {
        if {[llength $band] && $x - [lindex $band end] > [dbu 5.0]} {
            lappend bands $band
            set band {}
        }
        lappend band $x
    }
    lappend bands $band
    set found {}
    foreach band $bands {
        lappend found [expr {([lindex $band 0] + [lindex $band end]) / 2}] $band
    }
    return $found
}

set lattice [dbu $bump_pitch]
set lattice_y [lindex [lmap y [strap_centres VDD M8] {expr {$y - $pad_half >= [$core_box yMin] ? $y : [continue]}}] 0]
set strap_half [dbu 1.0]
set bumps {}
set bump_pins {}
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
    set shift [expr {$net eq "VDD" ? 0 : $lattice / 2}]
    set term [$block findBTerm $net]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create [$block findNet $net] $net]
    }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    $term setIoType INOUT
    $term setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    foreach {x straps} [m9_bands $net] {
        foreach y [strap_centres $net M8] {
            set offset [expr {($y - $lattice_y - $shift) % $lattice}]
            if {$offset > 10 && $offset < $lattice - 10} {
                continue
            }
            set box [list [expr {$x - $pad_half}] [expr {$y - $pad_half}] [expr {$x + $pad_half}] [expr {$y + $pad_half}]]
            if {![pad_inside $box]} {
                continue
            }
            set pin [odb::dbBPin_create $term]
            foreach strap $straps {
                odb::dbBox_create $pin $m9 [expr {$strap - $strap_half}] [expr {$y - $pad_half}] \
                    [expr {$strap + $strap_half}] [expr {$y + $pad_half}]
                lappend bump_pins [list $net [um $strap] [um $y]]
            }
            $pin setPlacementStatus FIRM
            lappend bumps [list $net [um $x] [um $y]]
        }
    }
}

# Each line is the middle of one strap under a bump, which the drop check's sources are spread along.
set bump_file [open $build_dir/2_floorplan_bumps.txt w]
puts $bump_file "net layer x_um y_um"
foreach bump_pin $bump_pins {
    lassign $bump_pin net x y
    puts $bump_file [format "%s M9 %.3f %.3f" $net $x $y]
}
close $bump_file
puts "bumps: [llength $bumps] of 17 um on M9, each over the four straps of its band"
