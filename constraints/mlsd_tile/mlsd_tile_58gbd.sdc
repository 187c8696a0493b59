# mlsd_tile timing of the 58 GBd grade, in ps and fF
# These are the standard grade's constraints with the functional period of core_clk at 827.5 ps (48 symbols a cycle
# at 58 GBd, 1.20833 GHz, rounded down). make writes them into build/constraints_58gbd from the released file and
# changes only that line, so the grades cannot drift and every exception keeps its written reason. The top's share of
# each boundary stays 60% of the period, so the tile's port budgets follow the shorter period.

source [file join [file dirname [info script]] .. .. build constraints_58gbd mlsd_tile mlsd_tile.sdc]
