# Picture of the east of the 58 GBd grade's top after ECO 2, from its routed DEF: the cells that ECO 2 swapped to
# SLVT and the decision output registers highlighted, over the hub, tile 5's slot and the east edge, with the fill,
# the grid and the wires hidden

source flow/lib/asap7.tcl
source flow/lib/asap7_slvt.tcl
read_kit ss
read_lef $kit_slvt_lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# the swapped cells, by the ECO's list
set channel [open $::env(PICTURE_SWAPS)]
set swapped {}
foreach line [lrange [split [read $channel] \n] 1 end] {
    if {[llength $line] == 3} {
        lappend swapped [lindex $line 0]
    }
}
close $channel
if {![llength $swapped]} {
    error "no swapped cell in $::env(PICTURE_SWAPS)"
}
foreach name $swapped {
    if {[$block findInst $name] eq "NULL"} {
        error "swapped cell $name is not in $::env(PICTURE_DEF)"
    }
    gui::highlight_inst $name 0
}

# the decision output registers
set registers 0
foreach inst [$block getInsts] {
    # the database keeps a bus index escaped
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_assembler\.dec_(data\[[0-9]+\]|valid)\$} $plain]} {
        gui::highlight_inst [$inst getName] 1
        incr registers
    }
}
if {$registers != 97} {
    error "found $registers decision output registers, not 97"
}
puts "picture: [llength $swapped] swapped cells and $registers decision output registers highlighted"

# from the hub's west edge to the die's east edge, over the lane's row of slots
set tile4 [[$block findInst u_tile_4] getBBox]
set tile5 [[$block findInst u_tile_5] getBBox]
set die [$block getDieArea]
set area [list [expr {[$tile4 xMax] / $micron}] [expr {([$tile5 yMin] / $micron) - 15}] [expr {[$die xMax] / $micron}] \
    [expr {([$tile5 yMax] / $micron) + 15}]]
puts "picture area: $area um"
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false}]
# Every routing layer is hidden, so that the cells under the top's buses show.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -width 800 {*}$options $::env(PICTURE_PNG)
exit
