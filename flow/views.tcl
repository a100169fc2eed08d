# Hand-off views from the final database: the abstract, one mode's constraints at one corner, or one corner's model a session
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] view_libraries.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]
source [file join [file dirname [info script]] reference_registers.tcl]

set views_dir [setting VIEWS_DIR build/$design/views]
set abstract_lef [setting VIEW_LEF ""]
set mode [setting VIEW_MODE ""]
set corner [setting VIEW_CORNER ""]
file mkdir $views_dir

if {($abstract_lef ne "") == ($corner ne "") || ($mode ne "" && $corner eq "")} {
    fail "set VIEW_LEF, VIEW_CORNER, or VIEW_MODE with VIEW_CORNER"
}
if {$corner ni {"" SS TT FF}} {
    fail "VIEW_CORNER must be SS, TT or FF, not $corner"
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Obstruction shapes of a written abstract, by layer in the order written
proc read_obstructions {lef} {
    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle
    set start [lsearch -exact $lines "  OBS"]
    set end [lsearch -exact -start $start $lines "  END"]
    if {$start < 0 || $end < 0} {
        fail "abstract $lef has no obstructions"
    }
    set layers [dict create]
    foreach line [lrange $lines $start+1 $end-1] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            dict set layers $layer [list]
        } else {
            dict lappend layers $layer $line
        }
    }
    return [list [lrange $lines 0 $start] $layers]
}

# The chip keeps every third M7 track free over the block.
proc check_reserved_tracks {layers} {
    global reserved_layer
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set grid [reserved_grid $block flow]
    set half [dict get $grid half]
    set blocked 0
    foreach line [dict get $layers $reserved_layer] {
        if {![regexp {RECT\s+(\S+)\s+\S+\s+(\S+)} $line -> low high]} {
            fail "unparsed $reserved_layer obstruction '[string trim $line]'"
        }
        set low [expr {round($low * $units)}]
        set high [expr {round($high * $units)}]
        if {[llength [reserved_in $grid [expr {$low - $half + 1}] [expr {$high + $half - 1}]]] > 0} {
            incr blocked
        }
    }
    if {$blocked > 0} {
        fail "$blocked obstructions of the abstract cover reserved $reserved_layer tracks"
    }
}

proc format_um {value units} {
    set digits [expr {int(ceil(log10($units) - 1e-9))}]
    set text [string trimright [format %.${digits}f [expr {double($value) / $units}]] 0]
    return [string trimright $text .]
}

# Free tracks blocked
# One wire-wide rectangle on each free track over the outline height. A chip
# wire on a reserved track then stands the layer's minimum spacing from the
# rectangles beside it, which a wider cover would break, because the router
# spaces to an obstruction by its drawn width. The cover replaces the drawn
# shapes, so a drawn shape outside it stops the views.
proc track_obstructions {drawn} {
    global reserved_layer
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set grid [reserved_grid $block flow]
    set half [dict get $grid half]
    set die [$block getDieArea]

    set shapes [list]
    set bottom [format_um [$die yMin] $units]
    set top [format_um [$die yMax] $units]
    foreach x [reserved_free_in $grid [$die xMin] [$die xMax]] {
        set low [expr {max($x - $half, [$die xMin])}]
        set high [expr {min($x + $half, [$die xMax])}]
        lappend shapes "     RECT  [format_um $low $units] $bottom [format_um $high $units] $top ;"
    }

    set outside [list]
    foreach line $drawn {
        if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            fail "unparsed $reserved_layer shape '[string trim $line]'"
        }
        if {[reserved_free_track_holding $grid [expr {round($x0 * $units)}] [expr {round($x1 * $units)}]] eq ""
            || round($y0 * $units) < [$die yMin] || round($y1 * $units) > [$die yMax]} {
            lappend outside "($x0 $y0 $x1 $y1)"
        }
    }
    if {[llength $outside] > 0} {
        fail "[llength $outside] of [llength $drawn] drawn $reserved_layer shapes lie outside the free tracks' wires,\
            first [join [lrange $outside 0 2] {, }] um"
    }
    puts "views: $reserved_layer blocked by [llength $shapes] free-track rectangles holding [llength $drawn] drawn shapes"
    return $shapes
}

# The platform's rules hold one model, so the three corners share the
# extracted RC and differ in their cells alone.
proc extract_view_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

read_db [setting IN_DB $layout_dir/6_final.odb]

# Abstract
# The abstract blocks the busy layers over the whole outline but keeps the
# drawn shapes on M7 and M9. Bloated M7 shapes merge across the tracks that
# the chip routes over the block, and M9 holds the straps where the chip
# joins the supply.
# A speed grade takes the 1.2 part's slot with M7 wiring of its own, so a
# chip wire that the 1.2 abstract allows on a free M7 track could short to
# it. A grade's abstract therefore blocks every free M7 track over the
# outline (tracks), and the 1.2 part keeps its drawn shapes (drawn), whose
# abstract is held to its release digest. VIEW_M7_OBSTRUCTION overrides the
# choice; a database whose M7 straps stand off their tracks fails with tracks.
if {$abstract_lef ne ""} {
    set exact_layers [setting VIEW_EXACT_LAYERS {M7 M9}]
    set m7_obstruction [setting VIEW_M7_OBSTRUCTION [expr {$grade_settings eq "" ? "drawn" : "tracks"}]]
    if {$m7_obstruction ni {drawn tracks}} {
        fail "VIEW_M7_OBSTRUCTION must be drawn or tracks, not $m7_obstruction"
    }
    write_abstract_lef -bloat_occupied_layers $abstract_lef.occupied
    write_abstract_lef -bloat_factor 0 $abstract_lef.exact
    lassign [read_obstructions $abstract_lef.occupied] head occupied
    lassign [read_obstructions $abstract_lef.exact] -> exact
    file delete $abstract_lef.occupied $abstract_lef.exact

    set layers [dict create]
    dict for {layer shapes} $occupied {
        if {$layer in $exact_layers && [dict exists $exact $layer]} {
            set shapes [dict get $exact $layer]
        }
        if {$layer eq $reserved_layer && $m7_obstruction eq "tracks"} {
            set shapes [track_obstructions $shapes]
        }
        dict set layers $layer $shapes
    }
    if {$m7_obstruction eq "tracks" && ![dict exists $layers $reserved_layer]} {
        dict set layers $reserved_layer [track_obstructions {}]
    }
    check_reserved_tracks $layers

    set handle [open $abstract_lef w]
    puts $handle [join $head \n]
    dict for {layer shapes} $layers {
        puts $handle "    LAYER $layer ;"
        puts $handle [join $shapes \n]
    }
    puts $handle "  END\nEND $design\nEND LIBRARY"
    close $handle

    exit
}

# Constraints for the chip
# at_mean_arrival picks the reference register again at every corner loaded, and
# it picks another one at each of our corners. The chip times one corner a
# session, so each mode gets a file a corner, resolved with that corner alone.
# The project's constraints are read as they are, and the file names the
# functional register nearest the mean where sign-off's helper took a spare
# flop (flow/reference_registers.tcl).
if {$mode ne ""} {
    set sdc constraints/$mode.sdc
    set scenario ${mode}_$corner
    read_view_libraries $corner
    extract_view_parasitics $views_dir/$scenario.spef
    file delete $views_dir/$scenario.spef
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    lassign [fixed_reference_constraints $sdc] text choices

    set header "# Generated by flow/views.tcl from $sdc at $corner, sourced files inlined\n"
    dict for {clock pins} $choices {
        lassign [lmap pin $pins {get_full_name $pin}] pin signoff
        if {$signoff eq $pin} {
            append header "# $clock budgets count from $pin, nearest the mean clock arrival at $corner\n"
            puts "views: $mode $corner $clock reference $pin"
        } else {
            append header "# $clock budgets count from $pin, nearest the mean clock arrival at $corner among the functional registers\n"
            puts "views: $mode $corner $clock reference $pin in place of spare $signoff"
        }
    }

    # A speed grade's period came from the environment of its flow, which the
    # chip does not have, so the file sets it before the inlined period.sdc.
    set flow_period [setting CORE_PERIOD ""]
    if {$flow_period ne ""} {
        if {![string is double -strict $flow_period]} {
            fail "CORE_PERIOD is '$flow_period', not a period in ps"
        }
        append header "set CORE_PERIOD $flow_period\n"
        puts "views: $mode $corner core period $flow_period ps"
    }
    write_text $views_dir/$scenario.sdc $header$text
    exit
}

# Corner libraries and parasitics
read_view_libraries $corner
extract_view_parasitics $views_dir/${design}_$corner.spef

# Constraints for the model
# The corner's hand-off func constraints without their set_driving_cell
# lines, because write_timing_model adds the port driver's delay into every
# arc of the model
set model_sdc $views_dir/model_$corner.sdc
write_text $model_sdc \
    "# Generated by flow/views.tcl from func_$corner.sdc without set_driving_cell\n[flatten_sdc $views_dir/func_$corner.sdc set_driving_cell]"
set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]

# Timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
