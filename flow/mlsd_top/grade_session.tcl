# The 58 GBd grade's routed top at SS and FF, read for timing: the database that grade_db names with the SLVT cells'
# views and the grade's tile views, the extracted wires of grade_spef at both corners, then the grade's functional
# constraints. The parasitics come ahead of the constraints, as sign-off and the hand-off read them, since the port
# budgets take the register nearest the mean clock arrival as their reference when the constraints are read.

set top_corners {ss ff}
source flow/mlsd_top/setup.tcl
source flow/lib/asap7_slvt.tcl
set sdc_file constraints/mlsd_top/func_58gbd.sdc

read_db $grade_db
read_lef $kit_slvt_lef
read_kit_slvt_liberty $top_corners
set_top_rc
foreach corner $top_corners {
    read_spef -corner $corner $grade_spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
