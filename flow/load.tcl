# Kit and design loading

proc read_kit {corners} {
    set kit $::env(KIT_DIR)
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::env(MACRO_MASTERS) {
        read_lef $kit/lef/$macro.lef
    }

    # read each corner's standard cells, and the macros' only (typical) view in both
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set tag [dict get {slow SS fast FF} $corner]
        set libraries {}
        foreach vt {LVT RVT SLVT} {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                lappend libraries [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
            }
        }
        foreach macro $::env(MACRO_MASTERS) {
            lappend libraries $kit/lib/NLDM/$macro.lib
        }
        foreach library $libraries {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $library
            } else {
                read_liberty $library
            }
        }
    }
}

proc read_checkpoint {corners} {
    read_kit $corners
    read_db $::env(STAGE_INPUT)
    read_sdc $::env(SDC_FUNC)
    source $::env(KIT_DIR)/setRC.tcl
}

proc write_checkpoint_files {} {
    set out $::env(STAGE_DIR)/$::env(DESIGN)
    write_db $out.odb
    write_def $out.def
}
