# The tile's constraints with 15 ps more hold uncertainty than the specification's, which no tile hold margin takes

source constraints/mlsd_tile/mlsd_tile.sdc
set_clock_uncertainty -hold 23 [get_clocks core_clk]
