# Each tile's clock gate stands in the channel right outside the tile's clock pin, in the first row past the taps'
# halo, and is fixed there before global placement. The gate is found as the driver of the tile's clk net.

set rows [$block getRows]
set gate_count 0
dict for {index inst} $tiles {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "the clk pin of tile $index is not driven by a clock gate"
    }

    # the clock pin's centre and the side of the tile that it lies on
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set tile_box [$inst getBBox]
    set gate_width [[$gate getMaster] getWidth]
    if {[dict get $tile_slots $index] eq "" || [lindex [dict get $tile_slots $index] 2] eq "R0"} {
        set want_y [expr {[$tile_box yMax] + [dbu $halo] + $row_height / 2}]
    } else {
        set want_y [expr {[$tile_box yMin] - [dbu $halo] - $row_height / 2}]
    }

    set placed 0
    foreach row $rows {
        set box [$row getBBox]
        if {$want_y < [$box yMin] || $want_y >= [$box yMax]} {
            continue
        }
        set x [expr {$pin_x - $gate_width / 2}]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
        if {$x < [$box xMin] || $x + $gate_width > [$box xMax]} {
            continue
        }
        $gate setOrient [$row getOrient]
        $gate setLocation $x [$box yMin]
        $gate setPlacementStatus FIRM
        set placed 1
        break
    }
    if {!$placed} {
        error "no row beside the clock pin of tile $index for [$gate getName]"
    }
    incr gate_count
}
puts "clock gates: $gate_count placed beside their tiles' clock pins"
