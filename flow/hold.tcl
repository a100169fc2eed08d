# Hold repair on the routed database, where the extracted parasitics miss
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set in_db [setting IN_DB $layout_dir/5_route.odb]
set out_db [setting OUT_DB $layout_dir/5_hold.odb]

# Routed timing
# The route stage wrote its parasitics before extraction dropped the router's
# patches, so they are read here rather than extracted again.
open_stage $in_db
read_constraints $flow_sdc
read_scenes
set_wire_values
set_dont_use $dont_use_cells
read_spef [file rootname $in_db].spef
reread_constraints
report_scene_timing routed

# Extraction moves the registers' mean clock arrival, from which the port
# budgets count, and the clock arrivals themselves, so a path that the repair
# on the global routes left met by its margin can miss here. Only a miss
# starts the change; otherwise the database passes on as it is.
set hold_floor 0.0
set hold_margin 3.0
set missed [list]
foreach scene [get_scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$slack < $hold_floor} {
        lappend missed [format "%s %.1f ps" [get_name $scene] $slack]
    }
}
if {[llength $missed] == 0} {
    puts "Hold on the routed database: met in every scene, no change"
    # The copy keeps the source's time, which make would read as out of date.
    foreach suffix {.odb .def .spef} {
        file copy -force [file rootname $in_db]$suffix [file rootname $out_db]$suffix
        file mtime [file rootname $out_db]$suffix [clock seconds]
    }
    exit
}
puts "Hold on the routed database: missed in [join $missed {, }]"

# Hold buffers
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_size_down -skip_cell_moves -max_utilization $max_utilization

set added [list]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend added $inst
    } elseif {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        fail "the hold repair resized or moved $name on the routed database"
    }
}
puts "Hold buffers added: [llength $added]"

# Only the new cells move. The others are locked around the legalization and
# take their own status back after it.
set status [dict create]
foreach inst [$block getInsts] {
    if {$inst ni $added} {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst saved} $status {
    $inst setPlacementStatus $saved
}
if {[catch {check_placement -verbose -report_file_name $layout_dir/check_placement_hold.rpt} message]} {
    fail "placement after the hold repair is not legal: $message"
}

# The nets of the new buffers are routed again, every other wire stays.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $layout_dir/congestion_hold.rpt

set_thread_count [setting ROUTE_THREADS 8]
detailed_route -output_drc $layout_dir/route_drc_hold.rpt -or_seed 1 \
    -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1]

# Router violations on signal nets stop the stage, as after routing.
set violations 0
set signal_violations 0
if {[file exists $layout_dir/route_drc_hold.rpt]} {
    set handle [open $layout_dir/route_drc_hold.rpt]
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
puts "Hold repair router violations: $violations, $signal_violations of them on signal nets; nets routed again: [dict size $touched]"
if {$signal_violations > 0} {
    fail "the router left violations on signal nets (see $layout_dir/route_drc_hold.rpt)"
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    fail "$wiring_faults wiring faults after the hold repair's routing"
}

write_stage 5_hold

# Timing on extracted parasitics, after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $out_db].spef
write_spef $spef
read_spef $spef
reread_constraints
report_scene_timing hold_repaired
report_scene_paths
