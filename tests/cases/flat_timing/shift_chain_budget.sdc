# Shift constraints with the chain path from scan_in[22] into tile 3 bound to 300 ps, about a fifth of its delay,
# and the one from tile 10 out to scan_out[64] held to at least 1 ns, about three times its delay, so that a chain
# path across a tile's edge fails setup at SS and another fails hold at FF.
source constraints/mlsd_top/shift.sdc
set_max_delay 300 -from [get_ports {scan_in[22]}] -through [get_pins {u_tile_3/scan_in[*]}] \
    -to [get_pins {u_tile_3/level[94]$_DFF_P_/SI}]
set_min_delay 1000 -from [get_pins {u_tile_10/window[78]$_DFF_P_/CLK}] -through [get_pins {u_tile_10/scan_out[*]}] \
    -to [get_ports {scan_out[64]}]
