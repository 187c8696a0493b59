# ASAP7 SLVT views for the 58 GBd grade. The SLVT cells share the LVT cells' footprints and pins and differ only in
# their implant layers, so a swap in place needs no new placement or routing.

set kit_slvt_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set kit_slvt_gds $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds

proc kit_slvt_liberty {corner} {
    global kit_dir
    set tag [dict get {ss SS tt TT ff FF} $corner]
    set files {}
    foreach group {AO_SLVT_%s_nldm_211120.lib.gz INVBUF_SLVT_%s_nldm_220122.lib.gz OA_SLVT_%s_nldm_211120.lib.gz SEQ_SLVT_%s_nldm_220123.lib SIMPLE_SLVT_%s_nldm_211120.lib.gz} {
        lappend files $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $tag]
    }
    return $files
}

# SLVT Liberty beside the LVT Liberty that read_kit_corners has read, one copy a corner
proc read_kit_slvt_liberty {corners} {
    foreach corner $corners {
        foreach file [kit_slvt_liberty $corner] {
            if {[llength $corners] == 1} {
                read_liberty $file
            } else {
                read_liberty -corner $corner $file
            }
        }
    }
}

# SLVT twin of an LVT master, or an empty name
proc slvt_twin {master} {
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
        return ""
    }
    return $twin
}
