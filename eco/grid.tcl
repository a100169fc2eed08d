# M7 supply straps of the released 1.2 database moved onto their free tracks,
# with the V6 and V7 cut arrays that join them to M6 and M8
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_dir [setting LAYOUT_DIR build/${design}_grid/layout]
read_db [setting IN_DB build/${design}_metal/layout/7_metal.odb]
set block [ord::get_db_block]

# Free M7 tracks, as the floorplan defined them
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set free_tracks [lsort -integer -unique [[$block findTrackGrid $m7] getGridX]]
set strap_width [$m7 getWidth]
set units [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

proc nearest_track {x} {
    global free_tracks
    set low 0
    set high [expr {[llength $free_tracks] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $free_tracks $middle] <= $x} {
            set low $middle
        } else {
            set high $middle
        }
    }
    set below [lindex $free_tracks $low]
    set above [lindex $free_tracks $high]
    return [expr {abs($x - $below) <= abs($above - $x) ? $below : $above}]
}

# In each strap gap the released grid sets VSS 16 nm west of the west free
# track and VDD 16 nm east of the east one, each toward a reserved track, so
# the move is east for VSS and west for VDD. Any other offset means that the
# start is not the released grid.
set expected_shift [dict create VDD -16 VSS 16]
# The grid generator ends each M6 and M8 strap at the far edge of its last
# cut array, so an end array moved outward would lengthen M6 or M8. Such an
# array is left out, which holds M6 and M8 as released, and a strap left with
# no array is taken out, since it would carry nothing. Sign-off's drop
# analysis then judges the grid without them.
set cut_layers [dict create V6 M6 V7 M8]

proc inside_any {rects x_low y_low x_high y_high} {
    foreach rect $rects {
        lassign $rect a_low b_low a_high b_high
        if {$a_low <= $x_low && $x_high <= $a_high && $b_low <= $y_low && $y_high <= $b_high} {
            return 1
        }
    }
    return 0
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set shift [dict get $expected_shift $net_name]
    set straps [dict create]
    set arrays [list]
    set held_rects [dict create M6 {} M8 {}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set cut [[[$via getBottomLayer] getUpperLayer] getName]
                if {[dict exists $cut_layers $cut]} {
                    lappend arrays [list $swire $box $via $cut]
                }
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {[dict exists $held_rects $layer_name]} {
                dict lappend held_rects $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {$layer_name ne $reserved_layer} {
                continue
            }
            if {[$box getWireShapeType] ne "STRIPE" || [$box getDX] != $strap_width} {
                fail "$net_name $reserved_layer shape at x [um [$box xMin]] to [um [$box xMax]] um is not a [um $strap_width] um strap"
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set offset [expr {[nearest_track $centre] - $centre}]
            if {$offset != $shift} {
                fail "$net_name strap at x [um $centre] um lies $offset dbu from its track, not $shift"
            }
            dict set straps $centre [list $swire $box]
        }
    }

    # Each array to its strap; those that would leave M6 or M8 are dropped.
    set centres [lsort -integer [dict keys $straps]]
    set kept_arrays [dict create]
    set dropped [dict create V6 0 V7 0]
    set moved [dict create V6 0 V7 0]
    foreach entry $arrays {
        lassign $entry swire box via cut
        lassign [$box getViaXY] x y
        set strap ""
        foreach centre $centres {
            set strap_box [lindex [dict get $straps $centre] 1]
            if {[$strap_box xMin] <= $x && $x <= [$strap_box xMax] && [$strap_box yMin] <= $y && $y <= [$strap_box yMax]} {
                set strap $centre
                break
            }
        }
        if {$strap eq ""} {
            fail "$net_name $cut array at ([um $x], [um $y]) um stands on no $reserved_layer strap"
        }
        set landing [dict get $held_rects [dict get $cut_layers $cut]]
        if {[inside_any $landing [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]} {
            dict lappend kept_arrays $strap $entry
        } else {
            puts "GRID dropped $net_name $cut array at ([um $x], [um $y]) um"
            odb::dbSBox_destroy $box
            dict incr dropped $cut
        }
    }

    # Straps with their arrays
    set moved_straps 0
    set removed_straps 0
    foreach centre $centres {
        lassign [dict get $straps $centre] swire box
        if {![dict exists $kept_arrays $centre]} {
            puts "GRID removed $net_name strap at x [um $centre] um, no array left on it"
            odb::dbSBox_destroy $box
            incr removed_straps
            continue
        }
        odb::dbSBox_create $swire $m7 [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax] \
            STRIPE [$box getDirection] [$box getWidth]
        odb::dbSBox_destroy $box
        incr moved_straps
        foreach entry [dict get $kept_arrays $centre] {
            lassign $entry array_wire array_box via cut
            lassign [$array_box getViaXY] x y
            odb::dbSBox_create $array_wire $via [expr {$x + $shift}] $y [$array_box getWireShapeType]
            odb::dbSBox_destroy $array_box
            dict incr moved $cut
        }
    }
    puts "GRID $net_name: $moved_straps $reserved_layer straps moved $shift dbu with [dict get $moved V6] V6 and [dict get $moved V7] V7 arrays;\
        [dict get $dropped V6] V6 and [dict get $dropped V7] V7 end arrays dropped, $removed_straps straps removed"
}

# The router's own check of the whole database, which routes nothing
set route_check [setting ROUTE_CHECK ""]
if {$route_check eq ""} {
    fail "no route check script given (ROUTE_CHECK)"
}
set drc_report $layout_dir/route_drc_grid.rpt
file delete $drc_report
source $route_check
if {![file exists $drc_report]} {
    fail "the route check wrote no report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "GRID route check: $violations violations"
if {$violations > 0} {
    fail "$violations violations after the move (see $drc_report)"
}

write_db [setting OUT_DB $layout_dir/8_grid.odb]
write_def $layout_dir/8_grid.def
write_verilog $layout_dir/8_grid.v
