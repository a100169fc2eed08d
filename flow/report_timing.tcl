# Placed timing of one mode at the slow corner
source [file join [file dirname [info script]] settings.tcl]

set mode [setting MODE func]
set mode_sdc [setting MODE_SDC constraints/$mode.sdc]

open_stage $layout_dir/3_repair.odb
read_constraints $mode_sdc
set_wire_values
estimate_parasitics -placement

set report $layout_dir/timing_$mode.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -format full_clock_expanded > $report
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end >> $report
puts "mode $mode: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
report_worst_slack -max
report_tns -max
