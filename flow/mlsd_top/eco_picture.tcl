# Picture of the area that an ECO changed, from the routed DEF: the new cells selected and their nets highlighted,
# with the cells and wires around them and the fill and grid hidden

source flow/lib/asap7.tcl
read_kit ss
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells {}
set nets {}
foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $::env(PICTURE_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            set matched 1
        }
    }
    if {$matched} {
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
    }
}
if {[llength $cells] == 0} {
    error "no cell matches $::env(PICTURE_CELLS)"
}

# the new cells' box, with 3 um around it
set margin [expr {3 * $micron}]
set box [[lindex $cells 0] getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set area [list [expr {($x0 - $margin) / double($micron)}] [expr {($y0 - $margin) / double($micron)}] \
    [expr {($x1 + $margin) / double($micron)}] [expr {($y1 + $margin) / double($micron)}]]
puts "picture area: $area um"

foreach net [lsort -unique $nets] {
    gui::highlight_net [$net getName] 0
}
foreach inst $cells {
    gui::highlight_inst [$inst getName] 1
}
# The wires above M4 cross the area without joining it and are hidden.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false}]
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -width 800 {*}$options $::env(PICTURE_PNG)
exit
