# Clock trees, then setup and hold repair at the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

open_stage $layout_dir/3_repair.odb
read_constraints $flow_sdc
set_wire_values
set_dont_use $dont_use_cells
check_constraints
check_macros

set block [ord::get_db_block]

# Port buffers
# Sign-off wants a buffer or an inverter between every switching port and the
# logic. A port that reaches other logic gets a buffer at its pin here, ahead
# of the repairs. Left to hold repair, most ports get one anyway, but not the
# stream handshakes that feed in_ready, the resets or the scan-out gates.
# An output port's net holds its driver alone: where the block also reads the
# signal, as the parser reads in_ready, the readers move behind the buffer
# with the driver. Read on the port's own net, the chip's load would slow the
# block's inner paths, which a timing model cannot show, so the model takes
# the port's largest allowed load for them (4.8 ps on the in_sop setup).
proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_[lindex $vt_flavours 0]]
set clock_ports [list]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffer_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set moved [list]
    if {[$bterm getIoType] eq "INPUT"} {
        set direct 0
        foreach iterm [$net getITerms] {
            lappend moved $iterm
            if {![is_buffer [[$iterm getInst] getMaster]]} {
                set direct 1
            }
        }
        if {!$direct} {
            continue
        }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set direct 0
        foreach iterm [$net getITerms] {
            lappend moved $iterm
            if {![$iterm isOutputSignal] || ![is_buffer [[$iterm getInst] getMaster]]} {
                set direct 1
            }
        }
        if {!$direct} {
            continue
        }
    } else {
        continue
    }
    incr port_buffer_count
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$port_buffer_count]
    set inner [odb::dbNet_create $block port_net_$port_buffer_count]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
puts "Port buffers: $port_buffer_count"
detailed_placement

# Setup repair takes out buffers that serve no timing, the resets' among them.
set_dont_touch [get_cells port_buffer_*]

# SRAM clock pins off the clock net
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers, so they are hung on the register tree afterwards.
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict set sram_clock_pins [$inst getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}

# One tree per clock from its pin on the south edge
set clock_buffer BUFx12_ASAP7_75t_[lindex $vt_flavours 1]
set clock_max_skew 25
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# A clock buffer at the mgmt_clk pin
# The tree builder puts a root amid its loads, 30 to 75 um from the pin, so
# the chip's clock driver would see a long resistive net. A timing model gives
# the pin one lumped capacitance, through which that driver is slower than
# through the net itself, by 2.5 ps at FF for mgmt_clk. mgmt_clk's pin
# therefore drives a tree buffer beside it, which drives the net to the root,
# and the root keeps its place amid its loads. clk keeps its net from the pin
# to the root: a buffer there adds some 10 ps of insertion at every corner,
# which the insertion trim takes back at SS but not at FF, where the grade's
# mean would then lie 12.6 ps from the figure the chip's tree is built for.
set clock_pin_buffers {mgmt_clk}
foreach clock_port $clock_pin_buffers {
    set bterm [$block findBTerm $clock_port]
    set port_net [$bterm getNet]
    set readers [list]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend readers $iterm
        }
    }
    if {[llength $readers] == 0} {
        fail "clock port $clock_port drives no tree"
    }
    set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_pin_$clock_port]
    set tree_net [odb::dbNet_create $block clknet_pin_$clock_port]
    $tree_net setSigType CLOCK
    foreach iterm $readers {
        $iterm disconnect
        $iterm connect $tree_net
    }
    [$pin_buffer findITerm A] connect $port_net
    [$pin_buffer findITerm Y] connect $tree_net
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    $pin_buffer setLocation $pin_x $pin_y
    $pin_buffer setPlacementStatus PLACED
    puts "Clock pin $clock_port: buffer [$pin_buffer getName] before [llength $readers] pins of its tree"
}

# Leaf nets of a clock: reached from its root net through tree buffers alone,
# and driving register clock pins
proc clock_leaf_nets {root_name} {
    set leaves [list]
    set pending [list [$::block findNet $root_name]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                set drives_registers 1
            }
        }
        if {$drives_registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Register clock pins of the leaf nets, as {net x y}
proc leaf_sinks {root_name} {
    set sinks [list]
    foreach net [clock_leaf_nets $root_name] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $net $x $y]
            }
        }
    }
    return $sinks
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the
# net one level above the leaf with the register nearest to them. A macro's
# clock pins load a leaf far more than its registers do, and the map macros'
# pins sit at the north core edge, about 90 um from the nearest ungated
# register, so a macro on a leaf would make that leaf's registers late.
set dbu_per_um [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set macro_pins [dict create]
dict for {name net_name} $sram_clock_pins {
    dict lappend macro_pins [file dirname $name] $name
}
set sram_buffer_count 0
dict for {macro pins} $macro_pins {
    set root [dict get $sram_clock_pins [lindex $pins 0]]
    set sinks [leaf_sinks $root]
    if {[llength $sinks] == 0} {
        fail "clock $root has no leaf net for the SRAMs"
    }
    set pin_x 0
    set pin_y 0
    foreach name $pins {
        lassign [[$block findITerm $name] getAvgXY] found x y
        incr pin_x $x
        incr pin_y $y
    }
    set pin_x [expr {$pin_x / [llength $pins]}]
    set pin_y [expr {$pin_y / [llength $pins]}]
    set best ""
    foreach sink $sinks {
        lassign $sink net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    lassign $best distance leaf
    set feed $leaf
    set driver [net_driver $leaf]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"
        && [[[$driver getInst] findITerm A] getNet] ne "NULL"} {
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    incr sram_buffer_count
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$sram_buffer_count]
    set output [odb::dbNet_create $block sram_clknet_$sram_buffer_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    foreach name $pins {
        [$block findITerm $name] connect $output
    }
    set buffer_y [expr {$pin_y - 2 * [$buffer_master getHeight]}]
    # With no rows beside the macro, its buffer stands at the channel mouth.
    if {[info exists sram_buffer_at_mouth] && $sram_buffer_at_mouth} {
        set macro_box [[$block findInst $macro] getBBox]
        set buffer_y [expr {min($buffer_y, [$macro_box yMin] - round($macro_halo * $dbu_per_um) - 2 * [$buffer_master getHeight])}]
    }
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM %s clock buffer fed from %s, %.1f um from the nearest register of %s" \
        $macro [$feed getName] [expr {double($distance) / $dbu_per_um}] [$leaf getName]]
}
detailed_placement

# Wire values go to the scenes that exist, so they are set again.
read_scenes
set_wire_values
estimate_parasitics -placement
reread_constraints

# SRAM clocks at the registers' mean arrival
# Fed one level above their nearest leaf, the SRAMs are clocked about 70 ps
# after the registers at 769 ps, which the map reads can't spare and which
# puts hold buffers on the address paths. With sram_clock_feed set to mean,
# each SRAM buffer moves up the tree to the net whose arrival, plus what the
# buffer and its pins add now, lands nearest the mean of the core registers.
if {$sram_clock_feed eq "mean"} {
    lassign [register_mean_arrival clk] target count
    puts [format "SRAM clocks: core registers' mean arrival %.1f ps over %d pins" $target $count]
    for {set index 1} {$index <= $sram_buffer_count} {incr index} {
        set buffer [$block findInst sram_clkbuf_$index]
        set input [$buffer findITerm A]
        set feed [$input getNet]
        set pin_arrival [sram_pin_arrival $buffer]
        set feed_arrival [get_property [get_pins [[net_driver $feed] getName]] arrival_max_rise]
        set offset [expr {$pin_arrival - $feed_arrival}]
        set best [list [expr {abs($pin_arrival - $target)}] $feed $pin_arrival]
        set net $feed
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
            if {$net eq "NULL" || [net_driver $net] eq "NULL"} {
                break
            }
            set estimate [expr {[get_property [get_pins [[net_driver $net] getName]] arrival_max_rise] + $offset}]
            if {abs($estimate - $target) < [lindex $best 0]} {
                set best [list [expr {abs($estimate - $target)}] $net $estimate]
            }
        }
        lassign $best -> chosen estimate
        if {$chosen ne $feed} {
            $input disconnect
            $input connect $chosen
        }
        puts [format "SRAM clock buffer %d: %.1f ps from %s, about %.1f ps from %s" \
            $index $pin_arrival [$feed getName] $estimate [$chosen getName]]
    }
    estimate_parasitics -placement
    reread_constraints
}
# Port registers near the mean arrival
# The chip's budgets count from the registers' mean arrival, so a port
# register clocked far from it takes its gap out of a neighbour's budget.
# Those beyond port_register_spread are hung on a nearby leaf of the same
# gate whose registers arrive nearer the mean, a few to a leaf.
if {$port_register_spread ne ""} {
    set port_registers [port_registers]

    # Leaf nets of clk with their registers' arrivals and places, and the gate
    # or port above them
    set leaves [dict create]
    set total 0.0
    set count 0
    foreach cell [all_registers -clock clk -edge_triggered] {
        if {[get_property $cell is_macro]} {
            continue
        }
        set inst [$block findInst [get_full_name $cell]]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set arrival [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
        set total [expr {$total + $arrival}]
        incr count
        lassign [$iterm getAvgXY] found x y
        dict lappend leaves [[$iterm getNet] getName] [list $inst $arrival $x $y]
    }
    set mean [expr {$total / $count}]
    set leaf_arrival [dict create]
    set leaf_domain [dict create]
    dict for {name sinks} $leaves {
        set sum 0.0
        foreach sink $sinks {
            set sum [expr {$sum + [lindex $sink 1]}]
        }
        dict set leaf_arrival $name [expr {$sum / [llength $sinks]}]
        set net [$block findNet $name]
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        dict set leaf_domain $name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    }

    set limit [expr {$port_register_spread}]
    set reach [expr {40.0 * $dbu_per_um}]
    set added [dict create]
    set moved 0
    set left 0
    dict for {name sinks} $leaves {
        foreach sink $sinks {
            lassign $sink inst arrival x y
            if {![dict exists $port_registers [$inst getName]] || abs($arrival - $mean) <= $limit} {
                continue
            }
            set best ""
            dict for {other others} $leaves {
                if {$other eq $name || [dict get $leaf_domain $other] ne [dict get $leaf_domain $name]
                    || ([dict exists $added $other] && [dict get $added $other] >= 4)} {
                    continue
                }
                set gap [expr {abs([dict get $leaf_arrival $other] - $mean)}]
                if {$gap > $limit / 2.0} {
                    continue
                }
                set distance ""
                foreach candidate $others {
                    set d [expr {abs([lindex $candidate 2] - $x) + abs([lindex $candidate 3] - $y)}]
                    if {$distance eq "" || $d < $distance} {
                        set distance $d
                    }
                }
                if {$distance > $reach} {
                    continue
                }
                set cost [expr {$gap + 0.3 * $distance / $dbu_per_um}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $other]
                }
            }
            if {$best eq ""} {
                incr left
                puts [format "Port register %s at %+.1f ps from the mean: no leaf nearby" [$inst getName] [expr {$arrival - $mean}]]
                continue
            }
            set target [lindex $best 1]
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect [$block findNet $target]
            dict incr added $target
            incr moved
            puts [format "Port register %s at %+.1f ps from the mean moved to %s at %+.1f ps" [$inst getName] \
                [expr {$arrival - $mean}] $target [expr {[dict get $leaf_arrival $target] - $mean}]]
        }
    }
    puts [format "Port registers: mean arrival %.1f ps, %d moved, %d left beyond %.1f ps" $mean $moved $left $limit]
    estimate_parasitics -placement
    reread_constraints
}

report_clock_skew
report_scene_timing tree

# Setup, then hold, in both modes at both corners
# Setup goes first, because the SRAM inputs need about 50 ps of hold and
# their hold buffers have to fit into the setup slack that is left.
set cts_setup_margin 10
set cts_hold_margin 10
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization

detailed_placement
if {[catch {check_placement -verbose -report_file_name $layout_dir/check_placement_cts.rpt} message]} {
    fail "placement after the tree is not legal: $message"
}
check_macros

estimate_parasitics -placement
reread_constraints
report_clock_skew
report_scene_timing repaired
report_scene_paths
report_design_area

write_stage 4_cts
