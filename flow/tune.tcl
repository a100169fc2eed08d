# Flavour swaps on the routed database: the clock buffers above late port
# registers, then SLVT in the cones of the endpoints that still miss
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

open_stage $layout_dir/5_route.odb
set block [ord::get_db_block]

# LVT, RVT and SLVT cells of one drive share footprint and pins, so a swap
# changes neither placement nor wiring. The extracted parasitics stay good.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname [setting OUT_DB $layout_dir/5_tune.odb]].spef
write_spef $spef

proc flavour_twin {master_name flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> stem]} {
        return ""
    }
    return ${stem}_ASAP7_75t_$flavour
}

proc slvt_twin {master_name} {
    if {[string match *_ASAP7_75t_SL $master_name]} {
        return ""
    }
    return [flavour_twin $master_name SL]
}

# Mean clk insertion
# The chip keeps the 1.2 part's tree, so the registers' mean mid-way arrival
# at SS is held to insertion_target. The routed tree lands some 20 ps either
# side of where it was built for, so whole levels of the tree from the root
# down, which every register passes once, go to SLVT while the mean is late,
# or to RVT while it is early. Timed as sign-off times it: one corner, the
# functional constraints.
if {$insertion_target ne ""} {
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
    set_wire_values
    read_spef $spef

    proc chain_from_root {inst} {
        set chain [list]
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver "NULL"
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match BUF* $master]} {
                set net [[$driver findITerm A] getNet]
            } elseif {[string match ICG* $master]} {
                set net [[$driver findITerm CLK] getNet]
            } else {
                break
            }
            lappend chain $driver
        }
        return [lreverse $chain]
    }

    set insertion_pins [list]
    set chains [list]
    foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lappend insertion_pins $pin
        lappend chains [chain_from_root $inst]
    }

    proc mean_insertion {pins} {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        }
        return [expr {$total / [llength $pins]}]
    }

    # A level moves the mean by some 11 ps, so the walk can pass the target:
    # a level that leaves the mean further from it than before goes back to
    # its cells, and the trim ends there.
    set last_offset ""
    set last_swaps [list]
    for {set level 0} {1} {incr level} {
        set mean [mean_insertion $insertion_pins]
        set offset [expr {$mean - $insertion_target}]
        puts [format "Insertion: mean %.1f ps at SS, %+.1f ps from %.1f ps" $mean $offset $insertion_target]
        if {$last_offset ne "" && abs($offset) > abs($last_offset)} {
            foreach {name master} $last_swaps {
                replace_cell [get_cells [list $name]] [get_lib_cells */$master]
            }
            set mean [mean_insertion $insertion_pins]
            puts [format "Insertion: tree level %d back to its cells, mean %.1f ps at SS, %+.1f ps from %.1f ps" \
                [expr {$level - 1}] $mean [expr {$mean - $insertion_target}] $insertion_target]
            break
        }
        if {abs($offset) <= $insertion_tolerance} {
            break
        }
        set flavour [expr {$offset > 0 ? "SL" : "R"}]
        set buffers [dict create]
        set complete 1
        foreach chain $chains {
            set inst [lindex $chain $level]
            if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
                set complete 0
                break
            }
            dict set buffers [$inst getName] 1
        }
        if {!$complete} {
            puts "Insertion: tree level $level is not shared by every register, so the trim stops"
            break
        }
        set changed 0
        set last_offset $offset
        set last_swaps [list]
        foreach name [dict keys $buffers] {
            set inst [$block findInst $name]
            set twin [flavour_twin [[$inst getMaster] getName] $flavour]
            if {$twin ne "" && $twin ne [[$inst getMaster] getName]} {
                lappend last_swaps $name [[$inst getMaster] getName]
                replace_cell [get_cells [list $name]] [get_lib_cells */$twin]
                incr changed
            }
        }
        puts "Insertion: tree level $level, [dict size $buffers] buffers, $changed to $flavour"
    }
}

read_constraints $flow_sdc
read_scenes
set_wire_values
read_spef $spef
reread_constraints
report_scene_timing before_tune

proc swap_to_slvt {inst_name} {
    set inst [$::block findInst $inst_name]
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        return 0
    }
    replace_cell [get_cells -quiet [list $inst_name]] [get_lib_cells */$twin]
    incr ::swapped
    return 1
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

set swapped 0

# Late port registers
# Routing leaves some branches of the tree later than the estimate that the
# tree was built on. Where every register under a buffer is late, that buffer
# goes to SLVT, from the top of the late branch down, until the port registers
# lie within port_register_spread of the mean arrival.
if {$port_register_spread ne ""} {
    set port_registers [port_registers]

    # Tree buffers above each register, from the leaf up to a gate or the port
    set registers [list]
    set above [dict create]
    foreach cell [all_registers -clock clk -edge_triggered] {
        if {[get_property $cell is_macro]} {
            continue
        }
        set name [get_full_name $cell]
        set iterm [[$block findInst $name] findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set chain [list]
        set net [$iterm getNet]
        while {1} {
            set driver [driver_inst $net]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            lappend chain [$driver getName]
            set net [[$driver findITerm A] getNet]
        }
        lappend registers $name
        dict set above $name [lreverse $chain]
    }
    set below [dict create]
    dict for {name chain} $above {
        foreach buffer $chain {
            dict lappend below $buffer $name
        }
    }

    for {set round 1} {$round <= 8} {incr round} {
        set total 0.0
        set gaps [dict create]
        foreach name $registers {
            set arrival [get_property [get_pins [list $name/CLK]] arrival_max_rise]
            dict set gaps $name $arrival
            set total [expr {$total + $arrival}]
        }
        set mean [expr {$total / [llength $registers]}]
        set late [list]
        set worst 0.0
        foreach name $registers {
            dict set gaps $name [expr {[dict get $gaps $name] - $mean}]
            if {[dict exists $port_registers $name]} {
                set gap [dict get $gaps $name]
                if {abs($gap) > abs($worst)} {
                    set worst $gap
                }
                if {$gap > $port_register_spread} {
                    lappend late $name
                }
            }
        }
        puts [format "Port registers, round %d: mean arrival %.1f ps, %d late beyond %.1f ps, worst %+.1f ps" \
            $round $mean [llength $late] $port_register_spread $worst]
        if {[llength $late] == 0} {
            break
        }
        set chosen [dict create]
        foreach name $late {
            foreach buffer [dict get $above $name] {
                if {[string match *_SL [[[$block findInst $buffer] getMaster] getName]]} {
                    continue
                }
                set earliest ""
                foreach sink [dict get $below $buffer] {
                    set gap [dict get $gaps $sink]
                    if {$earliest eq "" || $gap < $earliest} {
                        set earliest $gap
                    }
                }
                if {$earliest > 0.0} {
                    dict set chosen $buffer 1
                    break
                }
            }
        }
        if {[dict size $chosen] == 0} {
            break
        }
        foreach buffer [dict keys $chosen] {
            swap_to_slvt $buffer
        }
        puts "Port registers, round $round: [dict size $chosen] tree buffers to SLVT"
    }
    report_scene_timing clock_tune
}

# Endpoints that miss
# Cells of each failing path go to SLVT one at a time, the slowest first,
# until the path reaches slvt_target_slack. A swap that takes a hold slack at
# the fast corner under slvt_hold_floor is undone.
proc cell_delay {inst_name} {
    set inst [$::block findInst $inst_name]
    set input 0.0
    set output 0.0
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [list $inst_name/[[$iterm getMTerm] getName]]]
        if {$pin eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output [expr {max($output, $arrival)}]
        } elseif {![get_property $pin is_clock]} {
            set input [expr {max($input, $arrival)}]
        }
    }
    return [expr {$output - $input}]
}

proc path_cells {path_end} {
    set cells [list]
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property $pin is_clock]} {
            break
        }
        set inst [file dirname $name]
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

proc hold_slack {inst_name} {
    set worst ""
    foreach pin [get_pins -quiet [list $inst_name/*]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set paths_tuned 0
set undone 0
foreach scene {func_slow shift_slow} {
    for {set pass 0} {$pass < 400} {incr pass} {
        set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 \
            -endpoint_path_count 1 -slack_max [expr {$slvt_target_slack - 0.001}]]
        if {[llength $ends] == 0} {
            break
        }
        set path_end [lindex $ends 0]
        set endpoint [get_property $path_end endpoint]
        set start_slack [get_property $path_end slack]
        set cells [list]
        # The tree stage's port buffers are dont_touch, and a swap of one
        # would stop the stage.
        foreach inst [path_cells $path_end] {
            set master [[$block findInst $inst] getMaster]
            if {[slvt_twin [$master getName]] ne "" && ![$master isBlock] && ![[$block findInst $inst] isDoNotTouch]} {
                lappend cells $inst
            }
        }
        if {[llength $cells] == 0} {
            puts [format "Endpoint %s at %.1f ps has no cell left to swap" [get_full_name $endpoint] $start_slack]
            break
        }
        set ranked [list]
        foreach inst $cells {
            lappend ranked [list $inst [cell_delay $inst]]
        }
        set progress 0
        foreach entry [lsort -real -decreasing -index 1 $ranked] {
            set inst [lindex $entry 0]
            set old_master [[[$block findInst $inst] getMaster] getName]
            swap_to_slvt $inst
            set hold [hold_slack $inst]
            if {$hold ne "" && $hold < $slvt_hold_floor} {
                replace_cell [get_cells [list $inst]] [get_lib_cells */$old_master]
                incr swapped -1
                incr undone
                continue
            }
            set progress 1
            set recheck [find_timing_paths -path_delay max -scenes $scene -to $endpoint \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $recheck] == 0 || [get_property [lindex $recheck 0] slack] >= $slvt_target_slack} {
                break
            }
        }
        incr paths_tuned
        if {!$progress} {
            puts "No swap on [get_full_name $endpoint] keeps hold"
            break
        }
    }
}
puts "SLVT pass: $swapped cells swapped, $undone undone for hold, $paths_tuned paths"
report_scene_timing tuned
report_scene_paths
write_stage 5_tune
