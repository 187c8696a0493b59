# Functional constraints with one ACS step path of tile 2 bound to 300 ps, about half the delay it has, so that a
# path inside a tile fails setup.
source constraints/mlsd_top/func.sdc
set_max_delay 300 -from [get_pins {u_tile_2/backward_step[4].u_acs.path_metric[29]$_DFF_P_/CLK}] \
    -to [get_pins {u_tile_2/backward_step[5].u_acs.path_metric[7]$_DFF_P_/D}]
