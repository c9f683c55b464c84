# Technology, cells and macros of ASAP7, at the slow corner (SS, 0.63 V, 100 C)
# unless CORNER names TT or FF

set platform $::env(PLATFORM_DIR)
set vt_flavours {R L SL}

if {[llength [[ord::get_db] getTechs]] == 0} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    if {[info exists ::env(BLOCK_LEFS)]} {
        foreach lef $::env(BLOCK_LEFS) {
            read_lef $lef
        }
    }
}

# CORNERS names several corners for one session (repair at SS and FF); the
# libraries are then read once for each
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner [lindex $corners 0]
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner_name $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner $corner_name]
    }
    foreach vt {RVT LVT SLVT} {
        foreach group {AO OA SIMPLE INVBUF} {
            read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_2*.lib*]] 0]
        }
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
    }
    # The memories have a typical view only, which serves every corner
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_64x64.lib
    if {[info exists ::env(BLOCK_LIBS)]} {
        foreach lib $::env(BLOCK_LIBS) {
            read_liberty {*}$corner_option $lib
        }
    }
}
