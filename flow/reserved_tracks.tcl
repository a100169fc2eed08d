# Reserved tracks of the chip's buses over the block, in database units

# The reserved layer's grid as a dict: a reserved track (first), pitch, the
# count of tracks from one reserved track to the next (every), wire width and
# step between reserved tracks. The kit's grid (kit) starts on a reserved
# track at the west die edge. The grid that the floorplan writes (flow) holds
# only the free tracks, so the first reserved track is one pitch west of its
# first track.
proc reserved_grid {block kind} {
    global reserved_layer reserved_every
    set layer [[ord::get_db_tech] findLayer $reserved_layer]
    if {$layer eq "NULL"} {
        fail "no layer $reserved_layer"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no $reserved_layer track grid"
    }
    set pitch [$layer getPitch]
    set step [expr {$reserved_every * $pitch}]
    set tracks [lsort -integer -unique [$grid getGridX]]
    if {[llength $tracks] < $reserved_every} {
        fail "only [llength $tracks] $reserved_layer tracks along x"
    }
    set span [expr {[lindex $tracks $reserved_every-1] - [lindex $tracks 0]}]
    switch -- $kind {
        kit {
            set first [lindex $tracks 0]
            set expected [expr {($reserved_every - 1) * $pitch}]
        }
        flow {
            set first [expr {[lindex $tracks 0] - $pitch}]
            set expected $step
        }
        default {
            fail "reserved_grid takes kit or flow, not $kind"
        }
    }
    if {$span != $expected} {
        fail "the $reserved_layer tracks along x are not the $kind grid: $reserved_every tracks span $span, not $expected"
    }
    set width [$layer getWidth]
    return [dict create layer $reserved_layer first $first pitch $pitch every $reserved_every \
        width $width half [expr {$width / 2}] step $step]
}

proc reserved_on_grid {grid x} {
    return [expr {($x - [dict get $grid first]) % [dict get $grid pitch] == 0}]
}

proc reserved_is_reserved {grid x} {
    return [expr {($x - [dict get $grid first]) % [dict get $grid step] == 0}]
}

# Tracks from low to high, both included
proc reserved_tracks_in {grid low high} {
    set first [dict get $grid first]
    set pitch [dict get $grid pitch]
    set index [expr {int(ceil(double($low - $first) / $pitch))}]
    set tracks [list]
    for {set x [expr {$first + $index * $pitch}]} {$x <= $high} {incr x $pitch} {
        lappend tracks $x
    }
    return $tracks
}

proc reserved_in {grid low high} {
    set tracks [list]
    foreach x [reserved_tracks_in $grid $low $high] {
        if {[reserved_is_reserved $grid $x]} {
            lappend tracks $x
        }
    }
    return $tracks
}

proc reserved_free_in {grid low high} {
    set tracks [list]
    foreach x [reserved_tracks_in $grid $low $high] {
        if {![reserved_is_reserved $grid $x]} {
            lappend tracks $x
        }
    }
    return $tracks
}

# Track patterns (origin, count, step) that hold the free tracks from low to
# high and no reserved one
proc reserved_free_patterns {grid low high} {
    set step [dict get $grid step]
    set patterns [list]
    foreach origin [reserved_free_in $grid $low [expr {$low + $step - 1}]] {
        if {$origin <= $high} {
            lappend patterns [list $origin [expr {($high - $origin) / $step + 1}] $step]
        }
    }
    return $patterns
}

# First free track that follows a reserved one at or east of x
proc reserved_gap_start {grid x} {
    set start [expr {[dict get $grid first] + [dict get $grid pitch]}]
    set step [dict get $grid step]
    set index [expr {max(0, int(ceil(double($x - $start) / $step)))}]
    return [expr {$start + $index * $step}]
}

# Centre of a supply strap on a free track. Off its track (as in releases
# 1.0 to 1.2), a strap lies half a wire width toward the neighbouring
# reserved track.
proc reserved_strap_x {grid track on_tracks} {
    if {[reserved_is_reserved $grid $track] || ![reserved_on_grid $grid $track]} {
        fail "[dict get $grid layer] strap at $track is not on a free track"
    }
    if {$on_tracks} {
        return $track
    }
    set pitch [dict get $grid pitch]
    set half [dict get $grid half]
    if {[reserved_is_reserved $grid [expr {$track - $pitch}]]} {
        return [expr {$track - $half}]
    }
    if {[reserved_is_reserved $grid [expr {$track + $pitch}]]} {
        return [expr {$track + $half}]
    }
    return $track
}

# The free track whose wire holds the span from low to high, or none
proc reserved_free_track_holding {grid low high} {
    set first [dict get $grid first]
    set pitch [dict get $grid pitch]
    set half [dict get $grid half]
    set track [expr {$first + int(round(double($low + $high - 2 * $first) / (2 * $pitch))) * $pitch}]
    if {[reserved_is_reserved $grid $track] || $low < $track - $half || $high > $track + $half} {
        return ""
    }
    return $track
}
