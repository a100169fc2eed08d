# Global placement, timing driven
source [file join [file dirname [info script]] settings.tcl]

open_stage $layout_dir/3_scan.odb
read_constraints $flow_sdc
check_constraints unstitched
set_wire_values
set_dont_use $dont_use_cells
check_macros
check_supplies floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set north_y [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set north_y [expr {min($north_y, [[$inst getBBox] yMin])}]
    }
}

# Each map way's logic stays in the channel between its two banks: the cells
# on nets that reach that way's macros and no other way's
set way_of [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_lookup.*u_way([0-9]+)_bank([0-9]+)} [$inst getName] -> way bank]
        && [[$inst getMaster] isBlock]} {
        dict set way_banks $way $bank $inst
        dict set way_of [$inst getName] $way
    }
}
foreach way [lsort [dict keys $way_banks]] {
    set members [dict create]
    foreach bank {0 1} {
        foreach iterm [[dict get $way_banks $way $bank] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            set shared 0
            set cells [list]
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock]} {
                    if {![dict exists $way_of [$inst getName]] || [dict get $way_of [$inst getName]] != $way} {
                        set shared 1
                    }
                } else {
                    lappend cells $inst
                }
            }
            if {!$shared} {
                foreach inst $cells {
                    dict set members [$inst getName] $inst
                }
            }
        }
    }
    set west [[dict get $way_banks $way 0] getBBox]
    set east [[dict get $way_banks $way 1] getBBox]
    set area 0
    dict for {name inst} $members {
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    # A channel too narrow for rows holds no cells, so the way's logic stays
    # at its mouth, under the pair.
    if {[info exists way_mouth_depth]} {
        set box [list [$west xMin] [expr {[$west yMin] - round($way_mouth_depth * $dbu)}] [$east xMax] [$west yMin]]
    } else {
        set box [list [$west xMax] [$west yMin] [$east xMin] [$east yMax]]
    }
    lassign $box box_lx box_ly box_ux box_uy
    set capacity [expr {($box_ux - $box_lx) * ($box_uy - $box_ly)}]
    if {[dict size $members] == 0 || $area > 0.5 * $capacity} {
        puts "WARNING: way $way logic ([dict size $members] cells, [format %.0f [expr {$area / $dbu / $dbu}]] um2) is left free"
        continue
    }
    set region [odb::dbRegion_create $block way$way]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region way${way}_logic]
    dict for {name inst} $members {
        $group addInst $inst
    }
    puts "Way $way: [dict size $members] cells held in its channel"
}

# The realigner and merge lose a third of their M7, so their part of the south
# band, against the east edge, gets a density cap.
set realign_west [expr {[$core xMax] - $realign_share * [$core dx]}]
set density_cap [create_blockage -region [list [expr {$realign_west / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {$north_y / $dbu}]] \
    -max_density [expr {round(100 * $realign_density_cap)}]]

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The cap serves global placement only; legalization would count the taps
# under it as faults.
odb::dbBlockage_destroy $density_cap

estimate_parasitics -placement
report_worst_slack
report_tns

write_stage 3_place
