# Bad input of the Liberty guard: the grade's tile with the LVT Liberty alone, as the timing checks read every
# database before they took SLVT cells

source flow/lib/asap7.tcl
source tests/flow/kit_vt.tcl

read_kit ss
read_db $::env(CASE_DB)
check_liberty_views
puts "every cell has a Liberty view"
