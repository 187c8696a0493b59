# Pins by edge, as the data flows. The samples come in from the FFE on the west edge and the decisions leave for
# the FEC on the east edge of the lower arm, both centred on the hub's row. APB and scan take the south edge under
# column 1, below the hub, and the clock and reset enter on the notch's south edge at its inner corner.
# Side pins are on M4 and the others on M5, every few tracks.

set m4_offset [dbu 0.012]
set m4_pitch [dbu 0.048]
set m5_offset [dbu 0.012]
set m5_pitch [dbu 0.048]

# nearest track of a layer
proc on_track {value offset pitch} {
    expr {$offset + int(round(double($value - $offset) / $pitch)) * $pitch}
}

proc bus_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# A line of pins centred on middle, in the order given, tracks apart. Each pin reaches in from the edge.
# The router takes the notch for a wide obstruction, so the pins there stand the M5 space to wide metal (0.072 um)
# back from its edge, where a pin that touched it would be a short.
set inset 0.072
set notch_clearance 0.080
proc place_line {names edge middle tracks} {
    global m4_offset m4_pitch m5_offset m5_pitch die_width notch_y inset notch_clearance
    set count [llength $names]
    if {$edge in {west east}} {
        set pitch [expr {$tracks * $m4_pitch}]
        set start [on_track [expr {$middle + ($count - 1) * $pitch / 2}] $m4_offset $m4_pitch]
        set step [expr {-$pitch}]
        set layer M4
        set size {0.144 0.024}
    } else {
        set pitch [expr {$tracks * $m5_pitch}]
        set start [on_track [expr {$middle - ($count - 1) * $pitch / 2}] $m5_offset $m5_pitch]
        set step $pitch
        set layer M5
        set size {0.024 0.144}
    }
    set at $start
    foreach name $names {
        switch $edge {
            west { set location [list $inset [um $at]] }
            east { set location [list [expr {[um $die_width] - $inset}] [um $at]] }
            south { set location [list [um $at] $inset] }
            notch { set location [list [um $at] [expr {[um $notch_y] - $inset - $notch_clearance}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set at [expr {$at + $step}]
    }
}

# samples, lane 0 at the north end since the low lanes go to the upper tiles
set samples [bus_bits {smp_data[*]}]
set half [expr {[llength $samples] / 2}]
place_line [concat [lrange $samples 0 [expr {$half - 1}]] smp_valid [lrange $samples $half end]] west $hub_middle 3

# decisions, in the same order
set decisions [bus_bits {dec_data[*]}]
set half [expr {[llength $decisions] / 2}]
place_line [concat [lrange $decisions 0 [expr {$half - 1}]] dec_valid [lrange $decisions $half end]] east $hub_middle 6

# APB and scan
# Each tile's chains sit under the column that the tile stands in, west to east, and the APB and top chains in
# the middle, under the hub. Chain ends stay in pairs.
proc chain_pins {chains} {
    set names {}
    foreach chain $chains {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}
set column_chains {0 {} 1 {} 2 {}}
dict for {index slot} $tile_slots {
    set column [lindex $slot 1]
    for {set chain [expr {6 * $index}]} {$chain < 6 * $index + 6} {incr chain} {
        dict lappend column_chains $column $chain
    }
}
set top_chains {}
for {set chain 72} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    lappend top_chains $chain
}
set apb_inputs [concat pclk presetn psel penable pwrite [bus_bits {paddr[*]}] [bus_bits {pwdata[*]}]]
set apb_outputs [concat [bus_bits {prdata[*]}] pready pslverr]
set south [concat \
    [chain_pins [lsort -integer [dict get $column_chains 0]]] \
    $apb_inputs scan_en scan_mode [chain_pins $top_chains] $apb_outputs \
    [chain_pins [lsort -integer [dict get $column_chains 1]]] \
    [chain_pins [lsort -integer [dict get $column_chains 2]]]]
set south_tracks [expr {max(2, $tile_width / ([llength $south] * $m5_pitch))}]
place_line $south south [expr {$hub_x + $tile_width / 2}] $south_tracks

# clock and reset, a micron into the notch's south edge from its inner corner
place_line {core_clk core_rst_n} notch [expr {$notch_x + [dbu 1.5]}] 20

set unplaced [lmap port [get_ports *] {
    set term [$block findBTerm [get_name $port]]
    if {[$term getFirstPinPlacementStatus] ne "NONE"} continue
    get_name $port
}]
if {[llength $unplaced]} {
    error "pins.tcl leaves [llength $unplaced] ports unplaced: [lrange $unplaced 0 9]"
}
