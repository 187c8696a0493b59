# mlsd_tile timing of the 58 GBd grade, in ps and fF: the standard grade's constraints (mlsd_tile.sdc, kept as
# released) with the functional period of core_clk at 827.5 ps, 48 symbols a cycle at 58 GBd (1.20833 GHz) rounded
# down. The top's share of each boundary stays 60% of the period, so the port budgets follow the shorter period; scan
# shift stays at 5 ns. The released file is read and its one period line replaced, so the two grades cannot drift.

set grade_source [file join [file dirname [info script]] mlsd_tile.sdc]
set grade_channel [open $grade_source]
set grade_text [read $grade_channel]
close $grade_channel
if {[regsub -all -line {^(\s*set period) 903\.5$} $grade_text {\1 827.5} grade_text] != 1} {
    error "mlsd_tile_58gbd.sdc: $grade_source does not set the functional period of 903.5 ps exactly once"
}
eval $grade_text
