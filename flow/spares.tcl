# Spare-cell clusters for metal-only changes, after scan stitching
source [file join [file dirname [info script]] settings.tcl]

open_stage $layout_dir/3_stitch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Cluster contents
set contents [list]
foreach {kind cell count} $spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
        fail "no spare cell ${cell}_ASAP7_75t_$spare_flavour"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend contents [list $kind $index $master]
    }
}
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_flavour]
if {$tie_master eq "NULL"} {
    fail "no tie cell ${spare_tie}_ASAP7_75t_$spare_flavour"
}
lappend contents [list tie 0 $tie_master]

# Two rows, widest cells first, each to the shorter row
set row_cells {{} {}}
set row_widths {0 0}
foreach cell [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $contents] {
    set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
    lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [[lindex $cell 2] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# Row levels and the spans in them that a cluster may not take: taps,
# macros with their halos, and placement blockages
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set level_rows [dict create]
set level_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend level_rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set level_orient [$box yMin] [$row getOrient]
}
set levels [lsort -integer [dict keys $level_rows]]
set level_origin [lindex $levels 0]

set keepouts [list]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set taken [dict create]
foreach y $levels {
    dict set taken $y [list]
}
proc take {x0 y0 x1 y1} {
    set first [expr {$::level_origin + (($y0 - $::level_origin) / $::row_height) * $::row_height}]
    for {set y $first} {$y < $y1} {incr y $::row_height} {
        if {$y + $::row_height > $y0 && [dict exists $::taken $y]} {
            dict lappend ::taken $y [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach box $keepouts {
    take {*}$box
}

# Free spans of one level, sorted
proc free_spans {y} {
    set spans [lsort -integer -index 0 [dict get $::level_rows $y]]
    foreach cut [dict get $::taken $y] {
        lassign $cut cut_x0 cut_x1
        set kept [list]
        foreach span $spans {
            lassign $span x0 x1
            if {$cut_x1 <= $x0 || $cut_x0 >= $x1} {
                lappend kept $span
                continue
            }
            if {$cut_x0 > $x0} {
                lappend kept [list $x0 $cut_x0]
            }
            if {$cut_x1 < $x1} {
                lappend kept [list $cut_x1 $x1]
            }
        }
        set spans $kept
    }
    return $spans
}

proc common_spans {lower upper} {
    set spans [list]
    foreach a $lower {
        foreach b $upper {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} {
                lappend spans [list $x0 $x1]
            }
        }
    }
    return $spans
}

# Nearest spot to a point for a cluster, as {distance x y}: two levels, one
# above the other, free over the cluster's width, on the site grid
proc find_spot {target_x target_y} {
    set width $::cluster_width
    set order [lsort -real -index 1 [lmap y $::levels {
        list $y [expr {abs($y + $::row_height - $target_y)}]
    }]]
    set best ""
    foreach entry $order {
        lassign $entry y dy
        if {$best ne "" && $dy >= [lindex $best 0]} {
            break
        }
        set upper [expr {$y + $::row_height}]
        if {![dict exists $::level_rows $upper]} {
            continue
        }
        foreach span [common_spans [free_spans $y] [free_spans $upper]] {
            lassign $span x0 x1
            set first [expr {$::site_origin + (($x0 - $::site_origin + $::site_width - 1) / $::site_width) * $::site_width}]
            set last [expr {$::site_origin + (($x1 - $width - $::site_origin) / $::site_width) * $::site_width}]
            if {$last < $first} {
                continue
            }
            set x [expr {$::site_origin + round(($target_x - $width / 2.0 - $::site_origin) / $::site_width) * $::site_width}]
            set x [expr {min(max($x, $first), $last)}]
            set distance [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    return $best
}

# Logic cells in bins of the reach
# Global placement leaves some cells off the rows, in a halo, over a macro or
# in a routing-only channel. They count at the nearest row, where
# legalization puts them.
proc on_rows {x y} {
    set level [expr {$::level_origin + (($y - $::level_origin) / $::row_height) * $::row_height}]
    if {[dict exists $::level_rows $level]} {
        foreach span [dict get $::level_rows $level] {
            if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} {
                return 1
            }
        }
    }
    return 0
}

proc nearest_on_rows {x y} {
    set best ""
    foreach level $::levels {
        set row_y [expr {$level + $::row_height / 2}]
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            continue
        }
        foreach span [dict get $::level_rows $level] {
            set row_x [expr {min(max($x, [lindex $span 0]), [lindex $span 1])}]
            set distance [expr {hypot($row_x - $x, $dy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row_x $row_y]
            }
        }
    }
    return [lrange $best 1 2]
}

set full_reach [expr {$spare_reach * $dbu}]
set logic_bins [dict create]
set moved_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && [$inst getPlacementStatus] ne "NONE"} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![on_rows $x $y]} {
            lassign [nearest_on_rows $x $y] x y
            incr moved_count
        }
        dict lappend logic_bins "[expr {int($x / $full_reach)}] [expr {int($y / $full_reach)}]" [list $x $y]
    }
}
puts "Logic cells off the rows, counted at the nearest row: $moved_count"

proc near_logic {x y} {
    set bin_x [expr {int($x / $::full_reach)}]
    set bin_y [expr {int($y / $::full_reach)}]
    for {set i [expr {$bin_x - 1}]} {$i <= $bin_x + 1} {incr i} {
        for {set j [expr {$bin_y - 1}]} {$j <= $bin_y + 1} {incr j} {
            if {![dict exists $::logic_bins "$i $j"]} {
                continue
            }
            foreach cell [dict get $::logic_bins "$i $j"] {
                if {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) <= $::full_reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Points to cover: the rows within reach of a logic cell, sampled about every
# micron, because repair and the tree stage add cells along the nets, and the
# signal pins, where the tree stage buffers the ports
set sample_step [expr {4 * $row_height}]
set points [list]
foreach level $levels {
    if {($level - $level_origin) % $sample_step != 0} {
        continue
    }
    set y [expr {$level + $row_height / 2}]
    foreach span [dict get $level_rows $level] {
        lassign $span x0 x1
        for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
            if {[near_logic $x $y]} {
                lappend points [list $x $y]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
}

# Points in bins of the planned reach, so that a cluster looks at nine bins only
set reach [expr {($spare_reach - $spare_margin) * $dbu}]
set bins [dict create]
for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x y
    dict lappend bins "[expr {int($x / $reach)}] [expr {int($y / $reach)}]" $index
}
proc covered_by {x y} {
    set found [list]
    set bin_x [expr {int($x / $::reach)}]
    set bin_y [expr {int($y / $::reach)}]
    for {set i [expr {$bin_x - 1}]} {$i <= $bin_x + 1} {incr i} {
        for {set j [expr {$bin_y - 1}]} {$j <= $bin_y + 1} {incr j} {
            if {![dict exists $::bins "$i $j"]} {
                continue
            }
            foreach index [dict get $::bins "$i $j"] {
                lassign [lindex $::points $index] px py
                if {hypot($px - $x, $py - $y) <= $::reach} {
                    lappend found $index
                }
            }
        }
    }
    return $found
}

# Clusters as {x y}, the lower left corner; the centre is half the width
# and one row height from it
set clusters [list]
proc add_cluster {target_x target_y} {
    set spot [find_spot $target_x $target_y]
    if {$spot eq ""} {
        return ""
    }
    lassign $spot distance x y
    take $x $y [expr {$x + $::cluster_width}] [expr {$y + 2 * $::row_height}]
    lappend ::clusters [list $x $y]
    return [list [expr {$x + $::cluster_width / 2}] [expr {$y + $::row_height}]]
}

# Triangular lattice over the core, points with nothing to cover dropped
set core [$block getCoreArea]
set spacing [expr {$spare_lattice_reach * sqrt(3) * $dbu}]
set lattice_rows [expr {1.5 * $spare_lattice_reach * $dbu}]
set lattice_count 0
for {set j 0} {[$core yMin] + ($j + 0.5) * $lattice_rows < [$core yMax] + $lattice_rows / 2} {incr j} {
    set y [expr {min([$core yMin] + ($j + 0.5) * $lattice_rows, [$core yMax])}]
    for {set i 0} {[$core xMin] + ($i + 0.5 * ($j % 2)) * $spacing < [$core xMax] + $spacing / 2} {incr i} {
        set x [expr {min([$core xMin] + ($i + 0.5 * ($j % 2)) * $spacing, [$core xMax])}]
        if {[llength [covered_by $x $y]] > 0 && [add_cluster $x $y] ne ""} {
            incr lattice_count
        }
    }
}

# Coverage of every point: the clusters of each
set cover [lrepeat [llength $points] {}]
for {set cluster 0} {$cluster < [llength $clusters]} {incr cluster} {
    lassign [lindex $clusters $cluster] x y
    foreach index [covered_by [expr {$x + $cluster_width / 2}] [expr {$y + $row_height}]] {
        lset cover $index [concat [lindex $cover $index] $cluster]
    }
}

# Clusters for what the lattice left uncovered: at the middle of the open
# points near the first one, or at that point itself if the middle's spot
# does not reach it
set extra_count 0
for {set index 0} {$index < [llength $points]} {incr index} {
    if {[llength [lindex $cover $index]] > 0} {
        continue
    }
    lassign [lindex $points $index] x y
    set open_count 0
    set sum_x 0
    set sum_y 0
    foreach other [covered_by $x $y] {
        if {[llength [lindex $cover $other]] == 0} {
            lassign [lindex $points $other] px py
            incr sum_x $px
            incr sum_y $py
            incr open_count
        }
    }
    set middle [list [expr {$sum_x / $open_count}] [expr {$sum_y / $open_count}]]
    foreach target [list $middle [list $x $y]] {
        set centre [add_cluster {*}$target]
        if {$centre eq ""} {
            continue
        }
        set cluster [expr {[llength $clusters] - 1}]
        foreach other [covered_by {*}$centre] {
            lset cover $other [concat [lindex $cover $other] $cluster]
        }
        incr extra_count
        if {[llength [lindex $cover $index]] > 0} {
            break
        }
    }
    if {[llength [lindex $cover $index]] == 0} {
        fail "no free spot for a spare cluster within [expr {$spare_reach - $spare_margin}] um of ([um $x], [um $y])"
    }
}

# Clusters that cover nothing alone are dropped, the emptiest first.
set covering [lrepeat [llength $clusters] {}]
for {set index 0} {$index < [llength $points]} {incr index} {
    foreach cluster [lindex $cover $index] {
        lset covering $cluster [concat [lindex $covering $cluster] $index]
    }
}
set kept_by [lmap entry $cover {llength $entry}]
set by_size [list]
for {set cluster 0} {$cluster < [llength $clusters]} {incr cluster} {
    lappend by_size [list $cluster [llength [lindex $covering $cluster]]]
}
set dropped [dict create]
foreach entry [lsort -integer -index 1 $by_size] {
    set cluster [lindex $entry 0]
    set needed 0
    foreach index [lindex $covering $cluster] {
        if {[lindex $kept_by $index] < 2} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        dict set dropped $cluster 1
        foreach index [lindex $covering $cluster] {
            lset kept_by $index [expr {[lindex $kept_by $index] - 1}]
        }
    }
}
set spots [list]
for {set cluster 0} {$cluster < [llength $clusters]} {incr cluster} {
    if {![dict exists $dropped $cluster]} {
        lappend spots [lindex $clusters $cluster]
    }
}
puts "Spare clusters: $lattice_count from the lattice, $extra_count added, [dict size $dropped] dropped, [llength $spots] kept"

# Cells, numbered from the south-west by row of the lattice
set clock_port [$block findBTerm $spare_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "no $spare_clock port net for the spare flops"
}
# The spare flops take the core clock ahead of every gate, so the tree
# builder balances them with the registers and a change needs no clock wiring.
set clock_net [$clock_port getNet]
set row_pitch [expr {round($lattice_rows)}]
set spots [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 1] / $::row_pitch - [lindex $b 1] / $::row_pitch}]
    expr {$order != 0 ? $order : [lindex $a 0] - [lindex $b 0]}}}} $spots]
set spare_area 0
set spare_count 0
set report [open $layout_dir/spares.rpt w]
puts $report "cluster x y"
for {set cluster 0} {$cluster < [llength $spots]} {incr cluster} {
    lassign [lindex $spots $cluster] x y
    set tie_net [odb::dbNet_create $block spare_c${cluster}_tie]
    set cells [list]
    foreach row {0 1} {
        set cell_y [expr {$y + $row * $row_height}]
        set orient [dict get $level_orient $cell_y]
        set cell_x $x
        foreach cell [lindex $row_cells $row] {
            lassign $cell kind index master
            set inst [odb::dbInst_create $block $master spare_c${cluster}_${kind}_$index]
            $inst setOrient $orient
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
            incr spare_count
            lappend cells [list $kind $inst]
        }
    }
    foreach entry $cells {
        lassign $entry kind inst
        if {$kind eq "tie"} {
            [$inst findITerm L] connect $tie_net
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getSigType] eq "SIGNAL"} {
                $iterm connect $tie_net
            }
        }
        # The tree builder stops at a dont_touch sink, so the flops stay free.
        if {$kind ne "dff"} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    puts $report [format "%d %.3f %.3f" $cluster [um [expr {$x + $cluster_width / 2}]] [um [expr {$y + $row_height}]]]
}
close $report

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Standard-cell area for the share
set logic_area 0
set logic_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match spare_* [$inst getName]]} {
        incr logic_area [expr {[$master getWidth] * [$master getHeight]}]
        incr logic_count
    }
}

# Report
set logic_um2 [expr {double($logic_area) / $dbu / $dbu}]
set spare_um2 [expr {double($spare_area) / $dbu / $dbu}]
puts [format "Spares: %d clusters of %d cells, %d cells, %.1f um2, %.2f%% of the %.1f um2 of %d logic cells" \
    [llength $spots] [llength $contents] $spare_count $spare_um2 [expr {100 * $spare_um2 / $logic_um2}] $logic_um2 $logic_count]
set worst 0
foreach point $points {
    lassign $point px py
    set nearest ""
    foreach spot $spots {
        lassign $spot x y
        set distance [expr {hypot($x + $cluster_width / 2.0 - $px, $y + $row_height - $py)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set worst [expr {max($worst, $nearest)}]
}
puts [format "Spares: %d points of the rows and pins, the farthest %.1f um from a cluster centre (planned %.1f um)" \
    [llength $points] [um $worst] [expr {$spare_reach - $spare_margin}]]

write_stage 3_spares
