# mlsd_top floorplan: the L outline, tile slots, pins, taps, clock gates, the hub's fence and the power grid

source flow/mlsd_top/setup.tcl

read_verilog $build_dir/1_synth.v
link_design mlsd_top
read_sdc $sdc_file
set_top_rc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {dbu} {
    global micron
    expr {double($dbu) / $micron}
}
proc dbu {um} {
    global micron
    expr {int(round($um * $micron))}
}

# Lengths below are in DBU. Tile corners keep to 0.432 um in x, which holds the sites (0.054) and the M3 and M5
# tracks (0.036, 0.048) of the tile in step with the top's, and to 0.540 um (two rows) in y.
set x_grid [dbu 0.432]
set y_grid [dbu 0.540]
proc snap_up {value grid} {
    expr {(($value + $grid - 1) / $grid) * $grid}
}

# slots
# A slot is one tile and its share of the channels. Channels are at least 10 um, and the grid widens them by
# under half a micron, well inside the 12 um limit. The margins to the die edge are at least 6 um.
set tile_master [[ord::get_db] findMaster mlsd_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set channel [dbu 10.0]
set margin [dbu 6.0]

set column_x [list [snap_up $margin $x_grid]]
for {set column 1} {$column < 3} {incr column} {
    lappend column_x [snap_up [expr {[lindex $column_x end] + $tile_width + $channel}] $x_grid]
}
set row_y [list [snap_up $margin $y_grid]]
for {set row 1} {$row < 5} {incr row} {
    lappend row_y [snap_up [expr {[lindex $row_y end] + $tile_height + $channel}] $y_grid]
}
set die_width [snap_up [expr {[lindex $column_x end] + $tile_width + $margin}] $x_grid]
set die_height [snap_up [expr {[lindex $row_y end] + $tile_height + $margin}] $y_grid]

# The CDR's notch takes column 2 of rows 3 and 4, cut at the middle of the channels that bound it, so it has a
# third of the width and two fifths of the height. Its corner stays on the site and row grid.
set site_width [dbu 0.054]
set row_height [dbu 0.270]
set notch_x [expr {(([lindex $column_x 2] - $channel / 2) / $site_width) * $site_width}]
set notch_y [expr {(([lindex $row_y 3] - $channel / 2) / $row_height) * $row_height}]

# outline
# The die is the L itself, so nothing of the top can stand in the notch. The core keeps four rows and twenty sites
# off every edge of it.
set core_space [dbu 1.08]
proc outline {space} {
    global die_width die_height notch_x notch_y
    set points {}
    foreach {x y} [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] {
        set x [expr {$x == 0 ? $space : $x - $space}]
        set y [expr {$y == 0 ? $space : $y - $space}]
        lappend points [um $x] [um $y]
    }
    return $points
}
initialize_floorplan -site $kit_site -die_area [outline 0] -core_area [outline $core_space]
source $kit_dir/openRoad/make_tracks.tcl

# tiles
# Rows 3 and 4 hold their tiles mirrored about x, so that every tile's pin edge faces the hub's row.
set tiles [tile_instances]
set tile_slots {}
foreach {row indexes} $slot_map {
    foreach index $indexes column {0 1 2} {
        if {![string is integer $index]} {
            continue
        }
        set orientation [expr {$row >= 3 ? "MX" : "R0"}]
        set inst [dict get $tiles $index]
        place_macro -macro_name [$inst getName] -orientation $orientation \
            -location [list [um [lindex $column_x $column]] [um [lindex $row_y $row]]]
        $inst setPlacementStatus FIRM
        dict set tile_slots $index [list $row $column $orientation]
    }
}

# hub slot, for the fence and the pins below
set hub_x [lindex $column_x 1]
set hub_y [lindex $row_y 2]
set hub_middle [expr {$hub_y + $tile_height / 2}]

# pins
source flow/mlsd_top/pins.tcl

# taps
# Rows stop a little short of the tiles, and each row piece between two tiles gets a tap at each end, so even the
# pieces in the vertical channels keep every cell within reach of one.
set halo 1.08
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap -halo_width_x $halo -halo_width_y $halo

# scan flops
puts "scan flops: [swap_scan_flops scan_en]"

# clock gates
source flow/mlsd_top/gates.tcl

# hub fence
# The top's own cells stay in the hub slot and the channels around it. Repair and clock buffers join no group, so
# they can stand in any channel.
set hub_fence [list [expr {$hub_x - $channel / 2}] [expr {$hub_y - $channel / 2}] \
    [expr {$hub_x + $tile_width + $channel / 2}] [expr {$hub_y + $tile_height + $channel / 2}]]
set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region {*}$hub_fence
set group [odb::dbGroup_create $region hub]
set members 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![$inst isFixed] && ![string match TAP* [[$inst getMaster] getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "hub fence: $members cells in [lmap value $hub_fence {um $value}]"

# power grid
source flow/mlsd_top/grid.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
