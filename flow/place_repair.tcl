# Repair at placement, then detailed placement
source [file join [file dirname [info script]] settings.tcl]

open_stage $layout_dir/3_spares.odb
read_constraints $flow_sdc
set_wire_values
set_dont_use $dont_use_cells
check_constraints
check_macros

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

detailed_placement
improve_placement
if {[catch {check_placement -verbose -report_file_name $layout_dir/check_placement.rpt} message]} {
    fail "placement is not legal: $message"
}
check_macros
check_supplies placed

# Congestion forecast on the tracks that exist, so never on a reserved M7 track
if {[check_routability -keep_to_tracks -report_file $layout_dir/congestion.rpt]} {
    puts "Routability: clean"
} else {
    puts "Routability: congested (see $layout_dir/congestion.rpt)"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

write_stage 3_repair
file copy -force [file rootname [setting OUT_DB $layout_dir/3_repair.odb]].def $layout_dir/placed.def
