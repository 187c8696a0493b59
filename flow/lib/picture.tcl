# Pictures of a saved layout from its DEF: PICTURE_PNG shows every cell, and the same name ending in _registers
# shows the registers alone, which brings out the slice columns. Liberty tells registers from logic.

source flow/lib/asap7.tcl
read_kit ss
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set plain {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width $width {*}$plain $::env(PICTURE_PNG)
save_image -width $width {*}$plain -display_option {Instances/StdCells/Combinational false} \
    [file rootname $::env(PICTURE_PNG)]_registers.png
