# Picture of the 58 GBd grade's tile from its routed DEF, with the SLVT cells highlighted and the fill and grid
# hidden

source flow/lib/asap7.tcl
source flow/lib/asap7_slvt.tcl
read_kit ss
read_lef $kit_slvt_lef
read_def $::env(PICTURE_DEF)

set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        gui::highlight_inst [$inst getName] 0
        incr count
    }
}
if {$count == 0} {
    error "no SLVT cell in $::env(PICTURE_DEF)"
}
puts "picture: $count SLVT cells highlighted"

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false}]
foreach layer {M2 M3 M4 M5 V1 V2 V3 V4} {
    lappend options -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] [expr {[$die xMax] / $micron}] \
    [expr {[$die yMax] / $micron}]]
save_image -area $area -width 800 {*}$options $::env(PICTURE_PNG)
exit
