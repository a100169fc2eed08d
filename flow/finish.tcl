# Filler cells, supply connections and the final views
source [file join [file dirname [info script]] settings.tcl]

open_stage $layout_dir/5_route.odb
check_macros

# Every gap in the rows is filled, since the layout deck wants each row whole.
# Each flavour's cells have a site of their own, so each gets its own fillers.
set fillers [list]
foreach flavour $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

if {[catch {check_placement -verbose -report_file_name $layout_dir/check_placement_final.rpt} message]} {
    fail "final placement is not legal: $message"
}
check_supplies placed

write_stage 6_final
write_verilog [file rootname [setting OUT_DB $layout_dir/6_final.odb]].v
