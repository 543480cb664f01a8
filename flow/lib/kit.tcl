set platform [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef $platform/lef/asap7_tech_1x_201209.lef

# kit names of the threshold flavours
proc vt_tag {vt} {
    return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc cell_lefs {vts} {
    global platform
    set files {}
    foreach vt $vts {
        lappend files $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
    }
    return $files
}

# corner is SS, FF or TT
proc cell_libs {corner vts} {
    global platform
    set files {}
    foreach vt $vts {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# A block's setup names the views of its own macros in macro_views, as
# {NAME {lef FILE lib {CORNER FILE ...} verilog FILE}}; other macros are the kit's.
# Synthesis takes a macro's ports from its verilog file where one is named, so
# that a block can be synthesized before the views of its macros exist.
proc macro_lef {name} {
    if {[info exists ::macro_views] && [dict exists $::macro_views $name lef]} {
        return [dict get $::macro_views $name lef]
    }
    return $::platform/lef/$name.lef
}

proc macro_verilog {name} {
    if {[info exists ::macro_views] && [dict exists $::macro_views $name verilog]} {
        return [dict get $::macro_views $name verilog]
    }
    return {}
}

# the kit's fakeram views are typical only and serve every corner
proc macro_lib {name corner} {
    if {[info exists ::macro_views] && [dict exists $::macro_views $name lib $corner]} {
        return [dict get $::macro_views $name lib $corner]
    }
    return $::platform/lib/NLDM/$name.lib
}

# the kit's own list, and the one flop that has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_

# fill, from the narrowest up, and the decaps among them
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

set rcx_rules $platform/rcx_patterns.rules
set klayout_tech $platform/KLayout/asap7.lyt

proc cell_gds {vts} {
    global platform
    set files {}
    foreach vt $vts {
        lappend files $platform/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
    }
    return $files
}
