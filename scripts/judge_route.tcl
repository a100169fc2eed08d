# Global route of a clock-tree database, for judging a floorplan before detailed routing
source flow/settings.tcl
source flow/corners.tcl

open_stage $layout_dir/4_cts.odb
read_constraints $flow_sdc
read_scenes
set_wire_values
set_dont_use $dont_use_cells

set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
set report [setting JUDGE_REPORT $layout_dir/judge_congestion.rpt]
global_route -congestion_report_file $report
estimate_parasitics -global_routing
reread_constraints
report_scene_timing judged_route
report_scene_paths
