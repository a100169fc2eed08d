# ICMP punt as a metal-only change: spare gates rewired on the released database
source [file join [file dirname [info script]] .. flow settings.tcl]

open_stage [setting IN_DB build/${design}_eco/layout/7_eco.odb]
set_wire_values
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tap nets found by the disposition trace
set taps [dict create]
set handle [open [setting METAL_TAPS build/${design}_metal/layout/taps.tsv]]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] role net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "tap $role: no net $net_name in the database"
    }
    dict lappend taps $role $net
}
close $handle
foreach role {step1 icmp_term} {
    if {![dict exists $taps $role]} {
        fail "the trace gives no $role net"
    }
}
set step1 [lindex [dict get $taps step1] 0]
set icmp_terms [dict get $taps icmp_term]
if {[llength $icmp_terms] != 4} {
    fail "the ICMP compare needs four terms here, the trace gives [llength $icmp_terms]"
}

proc register {name} {
    foreach inst [$::block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$" $plain] == 0} {
            return $inst
        }
    }
    fail "register $name is not in the database"
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "net [$net getName] has no driver"
}

# Disposition registers and the gates before them
# BYPASS (bit 0) comes from a NAND2 of step 1 and the term of steps 2 to 8,
# PUNT (bit 1) from an AND3 of the same two and the PUNT term of those steps.
set disp_flops [list [register {u_parser.first_disp[0]}] [register {u_parser.first_disp[1]}]]
set disp_nets [list]
set disp_inputs [list]
foreach flop $disp_flops pattern {NAND2* AND3*} {
    set net [pin_net $flop D]
    set gate [[driver $net] getInst]
    if {![string match $pattern [[$gate getMaster] getName]]} {
        fail "[$flop getName] is driven by [[$gate getMaster] getName], not $pattern"
    }
    set inputs [list]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $step1} {
            lappend inputs [$iterm getNet]
        }
    }
    if {[llength $inputs] == [llength [$gate getITerms]] - 1} {
        fail "step 1's net [$step1 getName] does not feed [$gate getName] before [$flop getName]"
    }
    lappend disp_nets $net
    lappend disp_inputs $inputs
}
set later_steps [lindex $disp_inputs 0]
if {[llength $later_steps] != 1 || $later_steps ni [lindex $disp_inputs 1]} {
    fail "the BYPASS and PUNT drivers do not share one term besides step 1"
}
set later_punt [lsearch -all -inline -not -exact [lindex $disp_inputs 1] $later_steps]
if {[llength $later_punt] != 1} {
    fail "the PUNT driver has no single term of its own"
}

# Free spares
# A spare is free while its inputs sit on its cluster's tie net and its
# output drives nothing.
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} {
        continue
    }
    set tie_inst [$block findInst spare_c${cluster}_tie_0]
    if {$tie_inst eq "NULL"} {
        fail "cluster $cluster has no tie cell"
    }
    set tie_net [pin_net $tie_inst L]
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net && [[$iterm getMTerm] getName] ne "CLK"} {
            set free 0
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set free 0
        }
    }
    if {$free && $kind ni {tie dff}} {
        dict lappend spares $kind $inst
    }
}
puts "Free spare gates: [join [lmap kind [lsort [dict keys $spares]] {format {%s %d} $kind [llength [dict get $spares $kind]]}] {, }]"

# Cluster centres and logic cells, for the spare check's cover rule: every
# logic cell within reach of a cluster keeps each used kind within reach.
set cluster_boxes [dict create]
set logic_cells [list]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
        if {[dict exists $cluster_boxes $cluster]} {
            lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
            dict set cluster_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    } elseif {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        lappend logic_cells [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
set cluster_centres [dict create]
dict for {cluster box} $cluster_boxes {
    lassign $box x0 y0 x1 y1
    dict set cluster_centres $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set reach [expr {$spare_reach * $dbu}]

proc cluster_of {inst} {
    regexp {^spare_c(\d+)_} [$inst getName] -> cluster
    return $cluster
}

# Taking this spare leaves every logic cell near its cluster another free
# spare of its kind within reach.
proc keeps_cover {inst kind} {
    set cluster [cluster_of $inst]
    set others [list]
    set last 1
    foreach spare [dict get $::spares $kind] {
        if {$spare eq $inst} {
            continue
        }
        if {[cluster_of $spare] eq $cluster} {
            set last 0
        }
        lappend others [cluster_of $spare]
    }
    if {!$last} {
        return 1
    }
    set keeping [lmap other [lsort -unique $others] {dict get $::cluster_centres $other}]
    lassign [dict get $::cluster_centres $cluster] cx cy
    foreach cell $::logic_cells {
        lassign $cell x y
        if {hypot($x - $cx, $y - $cy) > $::reach} {
            continue
        }
        set covered 0
        foreach centre $keeping {
            if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $::reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The nearest free spare of a kind to the mean of some pins
proc take_spare {kind iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [centre $iterm] px py
        set x [expr {$x + $px / [llength $iterms]}]
        set y [expr {$y + $py / [llength $iterms]}]
    }
    set candidates [list]
    foreach inst [dict get $::spares $kind] {
        lassign [$inst getLocation] sx sy
        lappend candidates [list [expr {hypot($sx - $x, $sy - $y)}] $inst]
    }
    set best ""
    foreach candidate [lsort -real -index 0 $candidates] {
        if {[keeps_cover [lindex $candidate 1] $kind]} {
            set best $candidate
            break
        }
        puts "ECO passes over [[lindex $candidate 1] getName]: the last $kind near cells that no other cluster covers"
    }
    if {$best eq ""} {
        fail "no free spare $kind left"
    }
    set inst [lindex $best 1]
    dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $inst]
    puts [format "ECO uses %s (%s) at %.1f um from its pins" [$inst getName] [[$inst getMaster] getName] [expr {[lindex $best 0] / $::dbu}]]
    lappend ::used_spares $inst
    return $inst
}

set used_spares [list]
set new_nets [list]
set grown_nets [list]

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "cannot create net $name"
    }
    $net setSigType SIGNAL
    lappend ::new_nets $net
    return $net
}

# Connects a spare's pins; a net that gains a load keeps its wires
proc wire_spare {inst connections} {
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "[$inst getName] has no pin $pin"
        }
        # The cluster's tie net is dont_touch, as the spares are
        set old_net [$iterm getNet]
        if {$old_net ne "NULL" && [$old_net isDoNotTouch]} {
            $old_net setDoNotTouch 0
            $iterm disconnect
            $old_net setDoNotTouch 1
        } else {
            $iterm disconnect
        }
        $iterm connect $net
        if {$net ni $::new_nets && $net ni $::rerouted} {
            dict lappend ::grown_loads [$net getName] $iterm
            if {$net ni $::grown_nets} {
                lappend ::grown_nets $net
            }
        }
    }
    $inst setDoNotTouch 1
}

set grown_loads [dict create]
set rerouted [list]

# Protocol 1 after the end-of-frame mask, from the byte-23 terms
lassign $icmp_terms term_a term_b term_c term_d
set term_pins [lmap net $icmp_terms {driver $net}]
set high_n [new_net u_parser.icmp_terms_ab_n]
set low_n [new_net u_parser.icmp_terms_cd_n]
set is_icmp [new_net u_parser.protocol_is_icmp]
# The mask arrives last, so its gate goes first.
set low_gate [take_spare nand2 $term_pins]
wire_spare $low_gate [list A $term_c B $term_d Y $low_n]
set high_gate [take_spare nand2 $term_pins]
wire_spare $high_gate [list A $term_a B $term_b Y $high_n]
set icmp_gate [take_spare nor2 $term_pins]
wire_spare $icmp_gate [list A $high_n B $low_n Y $is_icmp]

# The compare's result crosses to the disposition flops as its complement,
# from an inverter, which drives the long wire better than the NOR2.
set icmp_n [new_net u_parser.protocol_not_icmp]
set gate [take_spare inv $term_pins]
wire_spare $gate [list A $is_icmp Y $icmp_n]

# PUNT when step 1 passed and the protocol is 1. Step 1's result is the
# latest input, so it stays one gate from first_disp[0] and two from
# first_disp[1], and its gates take the spares nearest to it first:
#   first_disp[0] = NAND2(step 1, later steps | ICMP)
#   first_disp[1] = NOR2(~step 1, ~(later steps & PUNT term) & ~ICMP)
# The old drivers are left without a load. Every cluster holds a single
# AND2, OR2, AOI22 and OAI22, which most clusters can't give up under the
# spare check's cover rule, so the change uses NAND2, NOR2 and inverters,
# and one AND2 from a cluster that others cover.
lassign $disp_nets disp0 disp1
set later_steps [lindex $later_steps 0]
set later_punt [lindex $later_punt 0]
set rerouted [list $disp0 $disp1]
[[lindex $disp_flops 0] findITerm D] disconnect
[[lindex $disp_flops 1] findITerm D] disconnect
set near_disp [list [driver $disp0] [driver $disp1]]
set near_step1 [list [driver $step1] {*}$near_disp]

set bypass_term [new_net u_parser.icmp_bypass_term]
set punt_term_n [new_net u_parser.icmp_punt_term_n]
set step1_n [new_net u_parser.step1_failed]
set disp0_new [new_net u_parser.first_disp_icmp_d0]
set disp1_new [new_net u_parser.first_disp_icmp_d1]
set gate [take_spare nand2 $near_step1]
wire_spare $gate [list A $bypass_term B $step1 Y $disp0_new]
set gate [take_spare inv $near_step1]
wire_spare $gate [list A $step1 Y $step1_n]
set gate [take_spare nor2 $near_step1]
wire_spare $gate [list A $step1_n B $punt_term_n Y $disp1_new]
[[lindex $disp_flops 0] findITerm D] connect $disp0_new
[[lindex $disp_flops 1] findITerm D] connect $disp1_new

set later_n [new_net u_parser.icmp_later_steps_n]
set both_terms_n [new_net u_parser.icmp_both_terms_n]
# Both gates that read the later steps go to one cluster, so that their
# net gains one branch.
set later_gate [take_spare inv $near_disp]
wire_spare $later_gate [list A $later_steps Y $later_n]
set near_later [list [$later_gate findITerm Y]]
set gate [take_spare nand2 $near_later]
wire_spare $gate [list A $later_n B $icmp_n Y $bypass_term]
set gate [take_spare nand2 $near_later]
wire_spare $gate [list A $later_steps B $later_punt Y $both_terms_n]
set gate [take_spare and2 [list [$gate findITerm Y]]]
wire_spare $gate [list A $both_terms_n B $icmp_n Y $punt_term_n]

# Nets to route
# The old disposition nets lose their flop and keep only their driver, and
# the ties lose the used inputs. They lie on M1 to M4 alone, so their wires
# go and the ties are routed again whole. Every grown net keeps its wires and
# gains a branch from one of its pins.
foreach inst $used_spares {
    regexp {^spare_c(\d+)_} [$inst getName] -> cluster
    set tie [$block findNet spare_c${cluster}_tie]
    if {$tie ni $rerouted} {
        lappend rerouted $tie
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO nets: [llength $new_nets] new, [llength $grown_nets] grown, [llength $rerouted] routed again"

set layout_dir [setting LAYOUT_DIR build/${design}_metal/layout]
set handle [open $layout_dir/changes.txt w]
puts $handle "# Written by eco/metal.tcl: nets routed whole, and branches from a pin of a grown net to its new loads"
foreach net [concat $new_nets $rerouted] {
    if {[llength [$net getITerms]] > 1} {
        puts $handle "route [$net getName]"
    }
}
# A branch starts from the net's pin nearest to its new loads, so that it
# adds the least wire to the net.
foreach net $grown_nets {
    set loads [dict get $grown_loads [$net getName]]
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [centre $iterm] px py
        set x [expr {$x + $px / [llength $loads]}]
        set y [expr {$y + $py / [llength $loads]}]
    }
    set source ""
    foreach iterm [$net getITerms] {
        if {$iterm in $loads} {
            continue
        }
        lassign [centre $iterm] px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$source eq "" || $distance < [lindex $source 0]} {
            set source [list $distance $iterm]
        }
    }
    set source [lindex $source 1]
    set line "branch [$net getName] [[$source getInst] getName] [[$source getMTerm] getName]"
    foreach iterm [dict get $grown_loads [$net getName]] {
        append line " [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    puts $handle $line
}
close $handle
set handle [open $layout_dir/touched.txt w]
puts $handle "# Written by eco/metal.tcl: the nets that the change may touch"
foreach net [concat $new_nets $rerouted $grown_nets] {
    puts $handle [$net getName]
}
close $handle
set handle [open $layout_dir/used_spares.txt w]
puts $handle "# Written by eco/metal.tcl: spares that the change uses"
foreach inst [lsort [lmap inst $used_spares {$inst getName}]] {
    puts $handle $inst
}
close $handle

write_def $layout_dir/7_metal_connected.def
