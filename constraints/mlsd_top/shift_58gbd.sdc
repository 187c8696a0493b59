# mlsd_top of the 58 GBd grade in scan shift at 200 MHz
# make writes the standard grade's constraints into build/constraints_58gbd with the functional period of core_clk
# at 827.5 ps and nothing else changed. The sample and decision budgets are absolute and stay 360 and 450 ps.

source [file join [file dirname [info script]] .. .. build constraints_58gbd mlsd_top shift.sdc]
