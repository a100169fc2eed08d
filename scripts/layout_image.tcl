# Layout picture from a DEF, for the README
# Run with QT_QPA_PLATFORM=offscreen: openroad -exit scripts/layout_image.tcl

set platform [file join $::env(FLOW_HOME) platforms asap7]
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/arboga_iwf/layout/placed.def"}]
set image [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "build/arboga_iwf/layout/layout.png"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $def_file

# Cells and macros, without the supply straps that would cover them
save_image -width 1200 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
if {![file exists $image]} {
    puts stderr "no picture written"
    exit 1
}
