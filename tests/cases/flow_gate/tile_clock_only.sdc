# The tile's clock alone: no port carries a delay, so every output is an unconstrained endpoint, and one exception
# names a register that does not exist.
create_clock -name core_clk -period 903.5 [get_ports clk]
set_false_path -to [get_cells no_such_register]
