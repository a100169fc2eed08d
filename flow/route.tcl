# Global route, repair on its parasitics, then detailed route
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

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
# them. The grid is checked again here, and after routing every M7 shape,
# since a later change of the tracks or the grid would open them without any
# other message.
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [lsort -integer -unique [$m7_grid getGridX]]
set m7_pitch [$m7 getPitch]
set m7_first [expr {[lindex $m7_tracks 0] - $m7_pitch}]
set reserved_step [expr {$reserved_every * $m7_pitch}]
foreach x $m7_tracks {
    if {($x - $m7_first) % $reserved_step == 0} {
        fail "reserved $reserved_layer track at [expr {double($x) / [$block getDbUnitsPerMicron]}] um is in the track grid"
    }
}

# A shape from x_low to x_high lies on a reserved track when it comes within
# half a wire width of one.
proc on_reserved_track {x_low x_high} {
    set half [expr {[$::m7 getWidth] / 2}]
    set index [expr {int(ceil(double($x_low - $half - $::m7_first) / $::reserved_step))}]
    return [expr {$::m7_first + $index * $::reserved_step < $x_high + $half}]
}

proc via_boxes_on {via layer_name x} {
    set spans [list]
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
            lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
    }
    return $spans
}

# Nets with wire, via or supply shapes on the reserved tracks
proc reserved_track_nets {} {
    set found [dict create]
    set layer_name [$::m7 getName]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        set spans [list]
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
                        lappend spans {*}[via_boxes_on $via $layer_name [lindex [$sbox getViaXY] 0]]
                    } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
                        lappend spans [list [$sbox xMin] [$sbox xMax]]
                    }
                }
            }
        } elseif {[$net getWire] ne "NULL"} {
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    lappend spans {*}[via_boxes_on $via $layer_name [lindex [$shape getViaXY] 0]]
                } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
                    lappend spans [list [$shape xMin] [$shape xMax]]
                }
            }
        }
        foreach span $spans {
            if {[on_reserved_track {*}$span]} {
                dict incr found [$net getName]
            }
        }
    }
    return $found
}

# Global route
# Every layer keeps a quarter of its tracks back for pin access and for the
# repairs that follow. M7 has lost a third already, so it keeps less.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
global_route -guide_file $layout_dir/route.guide \
    -congestion_report_file $layout_dir/congestion_route.rpt

estimate_parasitics -global_routing
reread_constraints
report_scene_timing global_route

# Repair on the global routes
set route_setup_margin 5
set route_hold_margin 10
global_route -start_incremental
# SRAM clocks trimmed to the registers' mean on the global routes, where a
# part's settings name the macros
if {[info exists sram_clock_trim] && [llength $sram_clock_trim] > 0} {
    trim_sram_clocks $sram_clock_trim $sram_clock_trim_cell $sram_clock_trim_cells {estimate_parasitics -global_routing}
    detailed_placement
    estimate_parasitics -global_routing
    reread_constraints
    report_scene_timing sram_clock_trim
}
repair_design
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/congestion_repair.rpt
if {[catch {check_placement -verbose -report_file_name $layout_dir/check_placement_route.rpt} message]} {
    fail "placement after routing repair is not legal: $message"
}

estimate_parasitics -global_routing
reread_constraints
report_scene_timing repaired_route
report_scene_paths

# Detailed routing starts only near timing closure. A larger miss is mended
# before the router runs, since the router does not move it.
set route_setup_floor -25
foreach scene [get_scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    if {$slack < $route_setup_floor} {
        fail "[get_name $scene] misses setup by [format %.1f [expr {-$slack}]] ps on the global routes"
    }
}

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
if {$signal_violations > 0} {
    fail "the router left violations on signal nets (see $layout_dir/route_drc.rpt)"
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    fail "$wiring_faults wiring faults after detailed routing"
}

set blocked [reserved_track_nets]
if {[dict size $blocked] > 0} {
    fail "[dict size $blocked] nets have shapes on reserved $reserved_layer tracks, first [lindex [dict keys $blocked] 0]"
}
puts "Reserved $reserved_layer tracks: clear"

write_stage 5_route

# Timing on extracted parasitics. The database is written first, because
# extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname [setting OUT_DB $layout_dir/5_route.odb]].spef
write_spef $spef
read_spef $spef
reread_constraints
report_scene_timing routed
report_scene_paths
