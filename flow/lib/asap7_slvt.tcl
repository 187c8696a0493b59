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

# Data-path cells of a timing path, from its end back to the launching register or port. A port has no instance in
# the database, and a register or a hard block ends the path, so neither is ever swapped.
proc path_cells {path_end} {
    set block [ord::get_db_block]
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            break
        }
        lappend cells $inst
    }
    return $cells
}

# Swaps every LVT cell of a list to its SLVT twin, notes each in the dictionary that swapped_name names with the
# pass that swapped it, and returns the count.
proc swap_to_slvt {insts pass swapped_name} {
    upvar $swapped_name swapped
    set count 0
    foreach inst $insts {
        set twin [slvt_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        replace_cell [$inst getName] $twin
        dict set swapped [$inst getName] $pass
        incr count
    }
    return $count
}

# The swapped cells, one line each with the pass that swapped it and its master now
proc write_swaps {file swapped} {
    set report [open $file w]
    puts $report "instance pass slvt_master"
    dict for {name pass} $swapped {
        puts $report "$name $pass [[[[ord::get_db_block] findInst $name] getMaster] getName]"
    }
    close $report
}

# A swapped top's final files, then timing on its extracted wires, one line a corner as the flow gate reads it. The
# swaps change no wire, so the database and DEF are written as the start's with new masters.
proc write_swapped_top {build_dir corners} {
    write_db $build_dir/6_final.odb
    write_def $build_dir/6_final.def
    write_verilog $build_dir/6_final.v
    write_sdc $build_dir/6_final.sdc
    extract_wires $build_dir/6_final.spef $corners
    foreach corner $corners {
        puts [format "%s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}
