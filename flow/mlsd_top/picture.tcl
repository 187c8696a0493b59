# Pictures of the placed top from its DEF: every cell, and the top's own cells without the tiles' outlines

source flow/lib/asap7.tcl
read_kit ss
set tile_lef build/mlsd_tile/mlsd_tile.lef
if {[info exists ::env(TILE_LEF)]} {
    set tile_lef $::env(TILE_LEF)
}
read_lef $tile_lef
read_def $::env(PICTURE_DEF)

set plain {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1600 {*}$plain $::env(PICTURE_PNG)
save_image -width 1600 {*}$plain -display_option {Instances/Macro false} \
    [file rootname $::env(PICTURE_PNG)]_cells.png
