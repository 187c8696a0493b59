# Bypass constraints that leave the clock gate of tile 3 enabled and stop the tree leaf of the hub's BYPASS copy,
# so that 2,423 tile registers keep a clock and some hub registers lose theirs.
source constraints/mlsd_top/bypass.sdc
set_case_analysis 1 [get_pins u_clock_gate_3.u_icg/ENA]
set bypass_leaf [get_nets -of_objects [get_pins {u_regbank.bypass_held*/CLK}]]
set_case_analysis 0 [get_pins -of_objects $bypass_leaf -filter "direction == output"]
