# ASAP7 views, barred cells and wire values, for synthesis and layout alike

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_L

# DFFHQx4 has no scan twin, the fractional drives crowd the pins, and scan flops and clock gates come in by script.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}

# LVT Liberty of one corner: ss (0.63 V, 100 C), tt or ff
proc kit_liberty {corner} {
    global kit_dir
    set tag [dict get {ss SS tt TT ff FF} $corner]
    set files {}
    foreach group {AO_LVT_%s_nldm_211120.lib.gz INVBUF_LVT_%s_nldm_220122.lib.gz OA_LVT_%s_nldm_211120.lib.gz SEQ_LVT_%s_nldm_220123.lib SIMPLE_LVT_%s_nldm_211120.lib.gz} {
        lappend files $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $tag]
    }
    return $files
}

proc read_kit {corner} {
    global kit_tech_lef kit_cell_lef
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    foreach file [kit_liberty $corner] {
        read_liberty $file
    }
}

# Several corners in one session, each under its own name (ss, tt, ff)
proc read_kit_corners {corners} {
    global kit_tech_lef kit_cell_lef
    if {[llength $corners] == 1} {
        read_kit $corners
        return
    }
    define_corners {*}$corners
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    foreach corner $corners {
        foreach file [kit_liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc set_kit_rc {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

# layout views: extraction rules, filler cells, the cells' GDS and KLayout's technology with its layer map
set kit_rcx_rules $kit_dir/rcx_patterns.rules
set kit_fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set kit_cell_gds $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds
set kit_lyt $kit_dir/KLayout/asap7.lyt
