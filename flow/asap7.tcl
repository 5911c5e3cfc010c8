# KIT FILES
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl

# Liberty of the LVT, RVT and SLVT cells at one corner (SS, TT or FF).
proc kit_libs {corner} {
    set lib_dir $::platform/lib/NLDM
    set libs {}
    foreach vt {RVT LVT SLVT} {
        lappend libs \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

# Reads one corner plainly, or several as named timing corners.
proc read_kit_libs {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [kit_libs $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# CELLS
# Repair never adds scan flops or clock gates, and the weak xp cells crowd the
# low layers. DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
