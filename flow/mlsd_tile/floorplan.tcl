# mlsd_tile floorplan: outline, rows, tracks, pins, taps, scan flops and the power grid

source flow/mlsd_tile/setup.tcl

read_verilog $build_dir/1_synth.v
link_design mlsd_tile
read_sdc $sdc_file
set_kit_rc

# outline
# Synthesis gives 2,835 um2 of cells, 2,061 of them flops. The scan swap adds 0.073 um2 a flop (150 um2), so the scan
# netlist holds 2,985 um2. Repair at placement, the clock tree and hold and setup repair after it are allowed 8% of
# that, and the taps take 22 um2, which makes 3,246 um2 routed. At 68% that needs a core of 4,774 um2: 1,582 sites by
# 207 rows (85.43 by 55.89 um), in the plan's proportions of about 3 to 2.
set site_width 0.054
set row_height 0.27
set margin 0.54
set core_width [expr {1582 * $site_width}]
set core_height [expr {207 * $row_height}]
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
