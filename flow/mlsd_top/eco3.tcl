# mlsd_top ECO 3 on a routed top: PRDATA, PREADY and PSLVERR are held low while the APB reset is asserted. An AND
# gate with the APB reset select goes ahead of each output's last buffer, which still drives the port, in free sites
# beside it, and one new buffer carries the reset to the gates. Only the touched nets are routed again.

set top_corners {ss ff}
source flow/mlsd_top/setup.tcl
source flow/lib/asap7_slvt.tcl
source flow/mlsd_top/eco_cells.tcl
set sdc_file $::env(ECO_SDC)

read_db $::env(ECO_START)
if {$::env(ECO_SLVT)} {
    read_lef $kit_slvt_lef
    read_kit_slvt_liberty $top_corners
}
set_top_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# The start's parasitics come ahead of the constraints, which fix the port budgets' reference register from the
# clock arrivals as they are read.
foreach corner $top_corners {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
foreach corner $top_corners {
    puts [format "%s start: setup %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

set block [ord::get_db_block]
set eco_cells {}
list_row_cells
set removed_fill {}

# outputs and their last buffers
# Each output's net must hold only its driver and the port, and the driver must be a buffer, which keeps a buffer
# between the new gate and the port.
set outputs {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend outputs "prdata\[$bit\]"
}
lappend outputs pready pslverr
set drivers {}
set sum_x 0
set sum_y 0
foreach port $outputs {
    set net [[$block findBTerm $port] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
        error "port $port: its net [$net getName] has [llength $iterms] cell pins, expected only its driver"
    }
    set driver [lindex $iterms 0]
    if {![get_property [lib_cell_of [$driver getInst]] is_buffer]} {
        error "port $port: its driver [[$driver getInst] getName] is no buffer"
    }
    dict set drivers $port $driver
    lassign [[$driver getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $outputs]}] [expr {$sum_y / [llength $outputs]}]]

# APB reset select
# The select's output is the reset that every APB register takes, from the synchronizer in functional use and from
# presetn in test mode, so the gates follow the registers' reset in both.
set reset_select [$block findInst u_apb_reset_mux.u_select]
if {$reset_select eq "NULL"} {
    error "no instance u_apb_reset_mux.u_select"
}
set reset_source [nearest_net [net_copies [[$reset_select findITerm Y] getNet]] $middle]
puts "APB reset taken from [$reset_source getName] for the outputs around [expr {[lindex $middle 0] / 1000.0}] \
[expr {[lindex $middle 1] / 1000.0}]"

set before [net_pins]
global_route -start_incremental

# reset buffer beside the outputs
set reset_buffer [place_eco_cell eco3_apb_reset_buffer BUFx4f_ASAP7_75t_L $middle]
set reset_held [new_net eco3_apb_reset_n]
connect $reset_buffer A $reset_source
connect $reset_buffer Y $reset_held

# one gate an output, between the last buffer and what fed it
foreach port $outputs {
    set buffer [[dict get $drivers $port] getInst]
    set buffer_input [$buffer findITerm A]
    set data [$buffer_input getNet]
    set name [string map {[ _ ] {}} $port]
    set gate [place_eco_cell eco3_${name}_hold AND2x2_ASAP7_75t_L [$buffer getLocation]]
    set held [new_net eco3_${name}_held]
    connect $gate A $data
    connect $gate B $reset_held
    connect $gate Y $held
    connect $buffer A $held
}

finish_eco_stage eco3 $before
