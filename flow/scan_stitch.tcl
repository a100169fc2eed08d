# Scan chains by location, after the first global placement
source [file join [file dirname [info script]] settings.tcl]

open_stage $layout_dir/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return [list none ""]
}

# Clock domain: the port found by walking back through buffers, inverters and gates
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "cell"} {
            break
        }
        set cell [$driver getInst]
        set master_name [[$cell getMaster] getName]
        if {[regexp {^ICG} $master_name]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    fail "no clock port found for [$inst getName]"
}

# Start points that reach a net, as flops and ports; through buffers and
# inverters only, or through any logic
proc start_points {net through_logic} {
    set found [list]
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            lappend found [list port $driver]
        } elseif {$kind eq "cell"} {
            set cell [$driver getInst]
            set master_name [[$cell getMaster] getName]
            if {[regexp {^SDF} $master_name]} {
                lappend found [list flop $cell]
            } elseif {$through_logic || [regexp {^(BUF|INV|HB)} $master_name]} {
                foreach iterm [$cell getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend queue [$iterm getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Scan flops by domain
set flops [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set domain [clock_domain $inst]
        if {$domain ni {clk mgmt_clk}} {
            fail "flop [$inst getName] is clocked from $domain"
        }
        dict lappend flops $domain $inst
        dict set domain_of [$inst getName] $domain
    }
}

# A synchronizer's first stage takes its D from a port or from the other
# domain. Flops in a synchronizer wrapper are traced through any logic, all
# others through buffers only, which also counts port registers.
set first_stages [dict create]
foreach domain [dict keys $flops] {
    foreach inst [dict get $flops $domain] {
        set through_logic [string match -nocase *sync* [$inst getName]]
        foreach start [start_points [[$inst findITerm D] getNet] $through_logic] {
            lassign $start kind object
            if {($kind eq "port" && $object ni {clk mgmt_clk})
                || ($kind eq "flop" && [dict get $domain_of [$object getName]] ne $domain)} {
                dict set first_stages [$inst getName] 1
                break
            }
        }
    }
}
puts "Flops that must not end a chain: [dict size $first_stages]"

# Up the west half of a strip and down the east half, so that both ends of a
# chain lie near the south edge where its ports are.
proc order_strip {insts} {
    set by_x [lsort -real -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# A chain never ends on a synchronizer's first stage: the last such flop trades
# places with the nearest ordinary one before it.
proc fix_chain_end {chain} {
    set last [expr {[llength $chain] - 1}]
    if {![dict exists $::first_stages [[lindex $chain $last] getName]]} {
        return $chain
    }
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {![dict exists $::first_stages [[lindex $chain $i] getName]]} {
            set ordinary [lindex $chain $i]
            set chain [lreplace $chain $i $i [lindex $chain $last]]
            return [lreplace $chain $last $last $ordinary]
        }
    }
    fail "a chain holds only synchronizer first stages"
}

set clk_flops [lsort -real -index 1 [lmap inst [dict get $flops clk] {list $inst [lindex [$inst getLocation] 0]}]]
set chains [list]
set count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last [expr {($chain + 1) * $count / $clk_chains - 1}]
    set strip [lmap entry [lrange $clk_flops $first $last] {lindex $entry 0}]
    lappend chains [fix_chain_end [order_strip $strip]]
}
if {![dict exists $flops mgmt_clk]} {
    fail "no flops in the mgmt_clk domain"
}
lappend chains [fix_chain_end [order_strip [dict get $flops mgmt_clk]]]

# Stitch: scan_in to SI, QN to the next SI, the last QN to scan_out through an
# AND with scan_en. The gate holds scan_out low in functional mode, where the
# case analysis on scan_en then removes the chain's last hop from timing.
set gate_master [$db findMaster AND2x2_ASAP7_75t_[lindex $vt_flavours 0]]
set scan_enable [$block findNet scan_en]
set report [open $layout_dir/scan_chains.rpt w]
puts $report "chain domain length first last"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
    }
    set previous [$scan_in getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # The RTL ties scan_out low; the tie cell gives way to the chain.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    if {[llength [$out_net getBTerms]] > 1} {
        fail "scan_out\[$chain\] shares its net with other ports"
    }
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set domain [dict get $domain_of [[lindex $members 0] getName]]
    puts $report "$chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "Chain $chain ($domain): [llength $members] flops"
}
close $report

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_stage 3_stitch
