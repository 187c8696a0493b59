# mlsd_tile floorplan: outline, rows, tracks, pins, taps, scan flops and the power grid

source flow/mlsd_tile/setup.tcl

read_verilog $build_dir/1_synth.v
link_design mlsd_tile
read_sdc $sdc_file
set_kit_rc

# outline
# The core is sized from the netlist for 68% utilization after routing. The scan swap makes every flop the SDFH of
# its drive, and repair at placement, the clock tree and the repairs after it are allowed 8% of the scan netlist.
# A row holds two end caps and about one tap every 50 um. The core keeps the plan's proportions of 1.53 to 1.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc master_area {master} {
    global micron
    expr {[$master getWidth] * [$master getHeight] / $micron / $micron}
}

set cell_area 0.0
set swap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> kind]} {
        set twin [[ord::get_db] findMaster SDFH$kind]
        set swap_area [expr {$swap_area + [master_area $twin] - [master_area $master]}]
    }
}
set utilization 0.68
set allowance 0.06
set aspect 1.53
set tap_area [master_area [[ord::get_db] findMaster $kit_tap]]
set site_width 0.054
set row_height 0.27
set grown [expr {($cell_area + $swap_area) * (1 + $allowance)}]

set core_area [expr {$grown / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set taps [expr {$rows * (2 + $core_area / $core_height / 50.0) * $tap_area}]
    set core_area [expr {($grown + $taps) / $utilization}]
}
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "outline: cells %.1f um2, scan swap %.1f, allowance %.1f, taps %.1f: core %.3f by %.3f um (%d sites, %d rows)" \
    $cell_area $swap_area [expr {$grown - $cell_area - $swap_area}] $taps $core_width $core_height $sites $rows]

set margin 0.54
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# pins
source flow/mlsd_tile/pins.tcl

# Taps every 25 um in each row, staggered between rows, keep every cell well within 30 um of one on both its wells.
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap

# scan flops
puts "scan flops: [swap_scan_flops scan_en]"

# power grid
# M1 and M2 rails under the rows, tied to vertical M5 straps that are the tile's supply pins. The top crosses the
# straps with its M6 grid (m6_feed.tcl), and nothing of the tile's grid lies above M5.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# feed points of the top's M6 straps
set feed [open $build_dir/2_floorplan_feed.txt w]
puts $feed "net layer x_um y_um"
foreach point [m6_feed_points] {
    puts $feed [join $point " "]
}
close $feed

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
