# Spare-copy DSCP change on the frozen routed database
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

open_stage build/$design/layout/6_final.odb
check_macros
set_wire_values
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set cell_flavour L

# Frozen standard-cell area, taps and fill aside
proc standard_cell_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(FILLER|TAPCELL)} [$master getName]]} {
            incr area [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    return [expr {double($area) / $::units / $::units}]
}
set frozen_area [standard_cell_area [$block getInsts]]

# Registers by their RTL names
# The database keeps the netlist's escaped brackets and the suffix that
# synthesis gives each register, such as $_DFF_P_.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set name [string map {\\ {}} [$inst getName]]
        set dollar [string first {$} $name]
        if {$dollar > 0} {
            dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst
        }
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        fail "register $name is not in the frozen database"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Registers hold their RTL value, so QN carries the complement.
proc inverted_output {name} {
    return [pin_net [register $name] QN]
}

# Scan chains
# Each chain is traced from its scan_in port through buffers and inverters to
# the next SI pin, and ends at the AND gate before scan_out.
set chain_report [setting FROZEN_CHAINS build/$design/layout/scan_chains.rpt]
if {![file exists $chain_report]} {
    fail "no chain report $chain_report beside the frozen database"
}
set handle [open $chain_report]
set report_lines [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
set chain_domain [dict create]
set chain_length [dict create]
foreach line $report_lines {
    if {[llength $line] != 5} {
        fail "cannot read '$line' in $chain_report"
    }
    lassign $line chain domain length
    dict set chain_domain $chain $domain
    dict set chain_length $chain $length
}

proc chain_successor {net chain} {
    set found [list]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [regexp {^SDF} $master_name]} {
                lappend found $iterm
            } elseif {$pin eq "A" && [$inst getName] eq "scan_out_gate_$chain"} {
                lappend found $iterm
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
                lappend queue [pin_net $inst Y]
            }
        }
    }
    if {[llength $found] != 1} {
        fail "chain $chain: net [$net getName] reaches [llength $found] chain elements"
    }
    return [lindex $found 0]
}

# chain_next: the SI or gate pin that each flop shifts into
set chain_of [dict create]
set chain_next [dict create]
dict for {chain domain} $chain_domain {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while {1} {
        set next [chain_successor $net $chain]
        set inst [$next getInst]
        if {[$inst getName] eq "scan_out_gate_$chain"} {
            break
        }
        dict set chain_of [$inst getName] $chain
        incr count
        set net [pin_net $inst QN]
        dict set chain_next [$inst getName] [chain_successor $net $chain]
    }
    if {$count != [dict get $chain_length $chain]} {
        fail "chain $chain has $count flops in the database and [dict get $chain_length $chain] in $chain_report"
    }
}

# Loads of a register output, apart from the scan path. A buffer whose loads
# are all SI pins is a hold buffer of the chain.
proc reaches_only_scan {iterm} {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master_name]} {
        return 1
    }
    if {![regexp {^(BUF|HB)} $master_name]} {
        return 0
    }
    set loads [list]
    foreach load [[pin_net $inst Y] getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [reaches_only_scan $load]
        }
    }
    if {1 in $loads && 0 in $loads} {
        fail "buffer [$inst getName] feeds both a scan input and logic"
    }
    return [expr {[llength $loads] > 0 && 0 ni $loads}]
}

proc functional_loads {net} {
    set loads [list]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![reaches_only_scan $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# New cells and nets
set added_cells [list]
set pinned_cells [list]
set added_registers [list]
set touched_nets [list]

proc touch {net} {
    if {$net ni $::touched_nets} {
        lappend ::touched_nets $net
    }
}

proc add_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

# A new cell starts at the centre of the cells on its nets, clock and scan
# enable trees aside, and is legalized later.
proc add_cell {name master_name connections {anchor ""}} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        fail "instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    set x_sum 0
    set y_sum 0
    set count 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$master_name has no pin $pin"
        }
        if {$pin ni {CLK SE SI}} {
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {[$other_inst isPlaced] && ![[$other_inst getMaster] isBlock]} {
                    lassign [$other_inst getLocation] x y
                    incr x_sum $x
                    incr y_sum $y
                    incr count
                }
            }
        }
        $iterm connect $net
        touch $net
    }
    if {$count > 0} {
        $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    } elseif {$anchor ne ""} {
        $inst setLocation {*}[$anchor getLocation]
    } else {
        fail "$name connects to no placed cell"
    }
    $inst setPlacementStatus PLACED
    lappend ::added_cells $inst
    return $inst
}

proc add_gate {name cell connections} {
    return [add_cell $name ${cell}_ASAP7_75t_$::cell_flavour $connections]
}

# A tap buffer stays beside the register that it reads, so that the long way
# to the select loads the buffer and not the register's own paths. Bits
# 503:502 feed both versions' selects and share a tap.
set taps [dict create]
proc add_tap {register_name} {
    if {[dict exists $::taps $register_name]} {
        return [dict get $::taps $register_name]
    }
    set register_inst [register $register_name]
    set name eco_tap_[string trim [regsub -all {[^A-Za-z0-9]+} $register_name _] _]
    set net [add_net ${name}_n]
    dict set ::taps $register_name $net
    set buffer [add_cell $name BUFx3_ASAP7_75t_SL [list A [pin_net $register_inst QN] Y $net]]
    $buffer setLocation {*}[$register_inst getLocation]
    lappend ::pinned_cells $buffer
    return $net
}

# A new register is a scan flop named as synthesis names it, on the clock and
# scan enable nets of a register of the same bank, and so behind its clock gate.
proc add_register {name sibling d_net qn_net {cell SDFHx1}} {
    set sibling_inst [register $sibling]
    set inst_name "[string map {[ \\[ ] \\]} $name]\$_DFF_P_"
    set inst [add_cell $inst_name ${cell}_ASAP7_75t_$::cell_flavour [list \
        D $d_net QN $qn_net CLK [pin_net $sibling_inst CLK] SE [pin_net $sibling_inst SE]] $sibling_inst]
    $inst setLocation {*}[$sibling_inst getLocation]
    lappend ::pinned_cells $inst
    lappend ::added_registers [list $name [string map {\\ {}} $inst_name]]
    return $inst
}

# Each new gate goes to the centre of the cells that it connects, once the
# cells on both sides of it exist.
proc recentre {inst} {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced] && ![[$other_inst getMaster] isBlock]} {
                lassign [$other_inst getLocation] x y
                incr x_sum $x
                incr y_sum $y
                incr count
            }
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    }
}

# Only the new cells move. The others are locked around each legalization and
# take their own status back after it.
proc legalize_new_cells {report} {
    set frozen_status [dict create]
    foreach inst [$::block getInsts] {
        if {$inst ni $::added_cells} {
            dict set frozen_status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst status} $frozen_status {
        $inst setPlacementStatus $status
    }
    if {[catch {check_placement -verbose -report_file_name $::layout_dir/$report} message]} {
        fail "placement after the ECO is not legal: $message"
    }
}

remove_fillers
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental

# Cells of u_profile and u_fifo
# The patched synthesis adds cells to both units and leaves the rest of them
# as they were, so its cells are copied here with their names and nets. Each
# new flop is a scan flop on the clock and scan enable nets of a register
# behind the same clock gate.
set cells_file [setting ECO_CELLS build/${design}_eco/units/cells.txt]
if {![file exists $cells_file]} {
    fail "no list of copied cells $cells_file"
}
set handle [open $cells_file]
set copied_cells [list]
set clock_sibling [dict create]
set border_nets [dict create]
set sources [dict create]
set anchors [dict create]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch [lindex $line 0] {
        cell { lappend copied_cells [lrange $line 1 end] }
        clock { dict set clock_sibling [lindex $line 1] [lindex $line 2] }
        border { dict set border_nets [lindex $line 2] [lindex $line 1] }
        source { dict set sources [lindex $line 1] [lrange $line 2 end] }
        anchor { dict set anchors [lindex $line 1] [lrange $line 2 end] }
        default { fail "cannot read '$line' in $cells_file" }
    }
}
close $handle
if {[llength $copied_cells] == 0} {
    fail "$cells_file lists no cells"
}

set copied_outputs [dict create]
foreach entry $copied_cells {
    foreach {pin net_name} [lrange $entry 2 end] {
        if {$pin in {Y QN}} {
            dict set copied_outputs $net_name 1
        }
    }
}

proc driver_count {net} {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    return $drivers
}

# Layout rebuilds and renames gates, so a copied cell's inputs are found by
# the registers, macros and clock gates behind them, which keep their names.
# The gates between are copied too, from the patched synthesis.
set rebuilt_nets [dict create]
proc input_net {name} {
    if {[dict exists $::copied_outputs $name]} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [add_net $name]
        }
        touch $net
        return $net
    }
    if {[dict exists $::rebuilt_nets $name]} {
        return [dict get $::rebuilt_nets $name]
    }
    if {[dict exists $::anchors $name]} {
        lassign [dict get $::anchors $name] inst_name pin
        set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            fail "$inst_name, which drives $name, is not in the database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$inst_name has no pin $pin"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [add_net eco_[string trim [regsub -all {[^A-Za-z0-9]+} $inst_name/$pin _] _]]
            $iterm connect $net
        }
        touch $net
        dict set ::rebuilt_nets $name $net
        return $net
    }
    if {![dict exists $::sources $name]} {
        fail "nothing in $::cells_file drives $name"
    }
    set pins [lassign [dict get $::sources $name] cell master]
    set suffix [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    set output [add_net eco_rebuilt_$suffix]
    dict set ::rebuilt_nets $name $output
    set connections [list]
    foreach {pin net_name} $pins {
        lappend connections $pin [expr {$pin eq "Y" ? $output : [input_net $net_name]}]
    }
    add_cell eco_rebuilt_[string trim [regsub -all {[^A-Za-z0-9]+} $cell _] _] $master $connections
    return $output
}

proc output_net {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [driver_count $net] > 0} {
        fail "net $name of a copied cell has a driver in the database"
    }
    if {$net eq "NULL"} {
        set net [add_net $name]
    }
    touch $net
    return $net
}

set waiting [list]
foreach entry $copied_cells {
    set pins [lassign $entry name master]
    if {[regexp {^DFFHQNx1_} $master]} {
        if {![dict exists $clock_sibling $name]} {
            fail "copied flop $name has no register to share its clock with"
        }
        set register_name [lindex [split $name \$] 0]
        add_register $register_name [dict get $clock_sibling $name] \
            [input_net [dict get $pins D]] [output_net [dict get $pins QN]]
    } else {
        lappend waiting $entry
    }
}

# Gates start where the cells on their nets are, so each waits until one of
# its nets has a placed cell.
while {[llength $waiting] > 0} {
    set next [list]
    foreach entry $waiting {
        set pins [lassign $entry name master]
        set connections [list]
        foreach {pin net_name} $pins {
            lappend connections $pin [expr {$pin in {Y QN} ? [output_net $net_name] : [input_net $net_name]}]
        }
        set placed 0
        foreach {pin net} $connections {
            foreach other [$net getITerms] {
                if {[[$other getInst] isPlaced] && ![[[$other getInst] getMaster] isBlock]} {
                    set placed 1
                }
            }
        }
        if {$placed} {
            add_cell [string map {[ \\[ ] \\]} $name] $master $connections
        } else {
            lappend next $entry
        }
    }
    if {[llength $next] == [llength $waiting]} {
        fail "[llength $next] copied cells reach no placed cell"
    }
    set waiting $next
}

# Every input of a new cell is driven, by a frozen cell or a new one.
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"
            && [driver_count [$iterm getNet]] != 1} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not driven once"
        }
    }
}
set rebuilt_gates 0
foreach inst $added_cells {
    if {[string match eco_rebuilt_* [$inst getName]]} {
        incr rebuilt_gates
    }
}
puts "ECO cells copied from the patched synthesis: [llength $copied_cells], gates copied in front of them: $rebuilt_gates"

if {![dict exists $border_nets u_builder]} {
    fail "$cells_file names no net from the copied cells into u_builder"
}
set header_spare [$block findNet [dict get $border_nets u_builder]]

# B1 and B2
# B2 holds the DSCP select already decoded and one-hot, one register for each
# source, so that stage M adds a single gate to the checksum's path.
set b1_spare_n [add_net eco_b1_spare_copy_n]
add_register u_builder.b1_spare_copy u_builder.b1_dscp\[0\] $header_spare $b1_spare_n
set b1_inner_v6_n [inverted_output u_builder.b1_inner_v6]
set b1_inner_v6 [add_net eco_b1_inner_v6]
add_gate eco_b1_inner_v6_inv INVx1 [list A $b1_inner_v6_n Y $b1_inner_v6]
set take_v6_next [add_net eco_take_v6_next]
add_gate eco_take_v6_nor NOR2x1 [list A $b1_spare_n B $b1_inner_v6_n Y $take_v6_next]
set take_v4_next [add_net eco_take_v4_next]
add_gate eco_take_v4_nor NOR2x1 [list A $b1_spare_n B $b1_inner_v6 Y $take_v4_next]

set take_v6_n [add_net eco_take_v6_n]
add_register u_builder.b2_take_v6 u_builder.b2_dscp\[0\] $take_v6_next $take_v6_n SDFHx2
set take_v4_n [add_net eco_take_v4_n]
add_register u_builder.b2_take_v4 u_builder.b2_dscp\[0\] $take_v4_next $take_v4_n SDFHx2
set take_profile_n [add_net eco_take_profile_n]
add_register u_builder.b2_take_profile u_builder.b2_dscp\[0\] $b1_spare_n $take_profile_n SDFHx2

# Stage M: DSCP select
# One OA222 a bit takes the inner DSCP of IPv6 (inner_data[507:502]) or IPv4
# (inner_data[503:498]) or the profile's, and replaces the DSCP register at
# each of its functional loads, so that the checksum follows. Selects and data
# are all complemented register outputs, so the OR-AND of their pairs gives
# the complemented DSCP that the loads took before. The scan path keeps the
# register's own output.
set moved_loads 0
for {set bit 0} {$bit < 6} {incr bit} {
    set dscp_n [inverted_output u_builder.b2_dscp\[$bit\]]
    set loads [functional_loads $dscp_n]
    if {[llength $loads] == 0} {
        fail "u_builder.b2_dscp\[$bit\] has no functional load"
    }
    set select_n [add_net eco_dscp_n_$bit]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $select_n
        incr moved_loads
    }
    touch $dscp_n
    add_cell eco_dscp_$bit OA222x2_ASAP7_75t_SL [list \
        A1 $take_v6_n A2 [add_tap u_realign.inner_data\[[expr {502 + $bit}]\]] \
        B1 $take_v4_n B2 [add_tap u_realign.inner_data\[[expr {498 + $bit}]\]] \
        C1 $take_profile_n C2 $dscp_n \
        Y $select_n]
}
puts "ECO DSCP loads moved to the select: $moved_loads"

foreach pass {1 2} {
    foreach inst $added_cells {
        if {$inst ni $pinned_cells} {
            recentre $inst
        }
    }
}
legalize_new_cells check_placement_eco.rpt

# Scan links
# Each new flop joins the clk chain of the nearest flop of that domain, right
# after it. A buffer before the next SI gives the hold that the chain's own
# hold buffers give elsewhere.
# Spare flops are in no chain, and are kept out of the search by name as well.
set chain_flops [list]
dict for {name chain} $chain_of {
    if {[string match spare_* $name]} {
        fail "spare flop $name is in chain $chain"
    }
    if {[dict get $chain_domain $chain] eq "clk"} {
        lappend chain_flops [$block findInst $name]
    }
}
set chain_added [dict create]
set link_count 0
foreach entry $added_registers {
    set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $entry 1]]]
    lassign [$inst getLocation] x y
    set nearest ""
    set best 0
    foreach flop $chain_flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    set chain [dict get $chain_of [$nearest getName]]
    set next_pin [dict get $chain_next [$nearest getName]]
    set shift_net [$next_pin getNet]
    $next_pin disconnect
    [$inst findITerm SI] connect $shift_net
    touch $shift_net

    set link [add_net eco_scan_link_$link_count]
    add_cell eco_scan_buffer_$link_count BUFx2_ASAP7_75t_R [list A [pin_net $inst QN] Y $link]
    incr link_count
    $next_pin connect $link
    dict set chain_next [$inst getName] $next_pin
    dict set chain_next [$nearest getName] [$inst findITerm SI]
    dict set chain_of [$inst getName] $chain
    lappend chain_flops $inst
    dict incr chain_added $chain
}
legalize_new_cells check_placement_eco_scan.rpt

set report [open $layout_dir/scan_chains.rpt w]
puts $report "chain domain length first last"
dict for {chain domain} $chain_domain {
    set length [expr {[dict get $chain_length $chain] + ([dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0)}]
    set first [[[chain_successor [[$block findBTerm "scan_in\[$chain\]"] getNet] $chain] getInst] getName]
    set last ""
    dict for {name next_pin} $chain_next {
        if {[[$next_pin getInst] getName] eq "scan_out_gate_$chain"} {
            set last $name
        }
    }
    puts $report "$chain $domain $length $first $last"
}
close $report
set fullest [lindex [lsort -stride 2 -index 1 -integer -decreasing $chain_added] 0]
puts "ECO scan links: [llength $added_registers] flops, in chains [lsort -integer [dict keys $chain_added]], most in chain $fullest"

set handle [open $layout_dir/eco_registers.txt w]
puts $handle "# Generated by eco/eco.tcl: each register that the change adds, and its instance"
foreach entry $added_registers {
    puts $handle [join $entry \t]
}
close $handle

# Reroute the touched nets
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $layout_dir/congestion_eco.rpt

set_thread_count [setting ROUTE_THREADS $thread_count]
detailed_route -output_drc $layout_dir/route_drc_eco.rpt -or_seed 1 \
    -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1]

# The grid's own shapes are fixed and reported as before, so only violations
# on signal nets stop the stage.
set violations 0
set signal_violations 0
if {[file exists $layout_dir/route_drc_eco.rpt]} {
    set handle [open $layout_dir/route_drc_eco.rpt]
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
puts "ECO router violations: $violations, $signal_violations of them on signal nets"
if {$signal_violations > 0} {
    fail "the router left violations on signal nets (see $layout_dir/route_drc_eco.rpt)"
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    fail "$wiring_faults wiring faults after the ECO's routing"
}

# Fill and supplies
set fillers [list]
foreach flavour $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose -report_file_name $layout_dir/check_placement_eco_final.rpt} message]} {
    fail "final placement after the ECO is not legal: $message"
}
check_supplies placed

# Added area, against the frozen standard-cell area
set added_area [standard_cell_area $added_cells]
set added_share [expr {100.0 * $added_area / $frozen_area}]
puts [format "ECO cells added: %d (%d registers), %.3f um2, %.3f%% of the frozen %.1f um2 of standard cells (limit 0.5%%); nets rerouted: %d" \
    [llength $added_cells] [llength $added_registers] $added_area $added_share $frozen_area [llength $touched_nets]]
if {$added_share >= 0.5} {
    fail "the ECO adds [format %.3f $added_share]% of the frozen cell area"
}

write_stage 7_eco
write_verilog [file rootname [setting OUT_DB $layout_dir/7_eco.odb]].v

# Timing on extracted parasitics
read_constraints $flow_sdc
read_scenes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname [setting OUT_DB $layout_dir/7_eco.odb]].spef
write_spef $spef
read_spef $spef
reread_constraints
report_scene_timing ECO
foreach scene [get_scenes] {
    puts "[get_name $scene], through the DSCP select:"
    report_checks -path_delay min_max -scenes $scene -through [get_nets eco_dscp_n_*] -format end
}
report_scene_paths
