# mlsd_top timing of the 58 GBd grade, in ps and fF, for the mode that the calling file sets: the standard grade's
# constraints (mlsd_top.sdc, kept as released) with the functional period of core_clk at 827.5 ps, 48 symbols a
# cycle at 58 GBd (1.20833 GHz) rounded down. The sample and decision budgets are absolute (360 and 450 ps), since
# the FFE and the FEC do not get faster; APB stays at 10 ns and scan shift at 5 ns. The released file is read and its
# one period line replaced, so the two grades cannot drift.

set grade_source [file join [file dirname [info script]] mlsd_top.sdc]
set grade_channel [open $grade_source]
set grade_text [read $grade_channel]
close $grade_channel
set grade_line {set core_period [expr {$mode eq "shift" ? 5000.0 : 903.5}]}
set grade_at [string first $grade_line $grade_text]
if {$grade_at < 0 || [string first $grade_line $grade_text [expr {$grade_at + 1}]] >= 0} {
    error "mlsd_top_58gbd.sdc: $grade_source does not set the functional period of 903.5 ps exactly once"
}
set grade_text [string map [list $grade_line [string map {903.5 827.5} $grade_line]] $grade_text]
eval $grade_text
