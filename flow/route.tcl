# Global route, repair on its parasitics, then detailed route
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_stage $layout_dir/4_cts.odb
read_constraints $flow_sdc
check_constraints
check_macros

# check_setup is read before the scenes, because it takes the unloaded
# address bits 1:0 for endpoints once their input delay has a reference pin.
read_scenes
set_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Reserved M7 tracks
# The floorplan leaves them out of the track grid, so the router can't use
# them. The grid is checked again here, since a later change of the tracks
# would open them without any other message.
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [lsort -integer -unique [$m7_grid getGridX]]
set m7_pitch [$m7 getPitch]
set m7_first [expr {[lindex $m7_tracks 0] - $m7_pitch}]
foreach x $m7_tracks {
    if {($x - $m7_first) % ($reserved_every * $m7_pitch) == 0} {
        fail "reserved $reserved_layer track at [expr {double($x) / [$block getDbUnitsPerMicron]}] um is in the track grid"
    }
}

# Global route
# Every layer keeps a quarter of its tracks back for pin access and for the
# repairs that follow. M7 has lost a third already, so it keeps less.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
global_route -guide_file $layout_dir/route.guide \
    -congestion_report_file $layout_dir/congestion_route.rpt

estimate_parasitics -global_routing
report_scene_timing global_route

# Repair on the global routes
set route_setup_margin 5
set route_hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/congestion_repair.rpt
if {[catch {check_placement -verbose -report_file_name $layout_dir/check_placement_route.rpt} message]} {
    fail "placement after routing repair is not legal: $message"
}

estimate_parasitics -global_routing
report_scene_timing repaired_route
report_scene_paths

# Antennas
if {[check_antennas -report_file $layout_dir/antenna_global.rpt] > 0} {
    fail "antenna violations on the global routes (see $layout_dir/antenna_global.rpt)"
}

# Detailed route
set route_threads [setting ROUTE_THREADS 8]
set_thread_count $route_threads
detailed_route -output_drc $layout_dir/route_drc.rpt -or_seed 1 \
    -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1]

# Router violations, apart from those that touch signal nets. The grid's own
# shapes are fixed, so the router reports but never mends them.
set violations 0
set signal_violations 0
if {[file exists $layout_dir/route_drc.rpt]} {
    set handle [open $layout_dir/route_drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*violation type} $line]} {
            incr violations
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> net] && $net ni {VDD VSS}} {
                    incr signal_violations
                    break
                }
            }
        }
    }
    close $handle
}
puts "Router violations: $violations, $signal_violations of them on signal nets"
set wiring_faults [check_wiring]
puts "Wiring faults: $wiring_faults"

write_stage 5_route

# Timing on extracted parasitics. The database is written first, because
# extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname [setting OUT_DB $layout_dir/5_route.odb]].spef
write_spef $spef
read_spef $spef
report_scene_timing routed
report_scene_paths
