# Picture of the routed top from its DEF, small enough for the README: the tiles, the top's cells and its signal
# wires, without the grid

source flow/lib/asap7.tcl
read_kit ss
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
