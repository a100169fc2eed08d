# One corner's cell libraries and the SRAM views
# SIMPLE_RVT_FF comes in two releases with the same cells, so only the newest
# file of each group is read, to keep one definition of each cell. The SRAM
# views are typical only, so every corner takes them.
proc read_view_libraries {corner} {
    global platform vt_flavours macro_libs
    foreach flavour $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [lsort -decreasing [glob -nocomplain \
                $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]]
            if {[llength $found] == 0} {
                fail "no $corner library for $group ${flavour}VT"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
}
