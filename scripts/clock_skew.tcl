# Core clock arrivals by sink group, and the skew that the worst paths see
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set slow_spef [setting SLOW_SPEF build/signoff/$design/parasitics/SS.spef]
set fast_spef [setting FAST_SPEF build/signoff/$design/parasitics/FF.spef]
set report [setting SKEW_REPORT $layout_dir/clock_skew.txt]
set path_count [setting SKEW_PATH_COUNT 100]
set units {u_parser u_lookup u_profile u_fifo u_realign u_builder u_regs}

foreach spef [list $slow_spef $fast_spef] {
    if {![file exists $spef]} {
        fail "parasitics $spef not found (run the sign-off first)"
    }
}

open_stage $layout_dir/6_final.odb
set ::clock_tree_built 1
read_constraints [setting MODE_SDC constraints/func.sdc]
set_propagated_clock [all_clocks]
read_spef $slow_spef
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

set handle [open $report w]
proc line {text} {
    puts $text
    puts $::handle $text
}

# Clock path of a sink, walked up to the port through buffers and gates
proc trace_sink {iterm} {
    set depth 0
    set gated 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [list $depth $gated [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        incr depth
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            incr gated
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    fail "clock path of [[$iterm getInst] getName] does not reach a port"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc unit_of {name} {
    foreach unit $::units {
        if {[string match $unit.* $name]} {
            return $unit
        }
    }
    return other
}

# Sinks of clk
# Register clock pins and the SRAMs' CLK pins, early and late at the slow
# corner. Clock gates are part of the tree, not sinks.
set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set sinks [list]
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [trace_sink $iterm] depth gated root
    if {$root ne "clk"} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {double(abs($x - $port_x) + abs($y - $port_y)) / $dbu_per_um}]
    set kind [expr {[$master isBlock] ? "sram" : "register"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        fail "[get_full_name $pin] has no clock arrival"
    }
    lappend sinks [list [$inst getName] $kind [unit_of [$inst getName]] $gated $depth \
        [format %.1f $distance] [format %.2f [expr {double($x) / $dbu_per_um}]] [format %.2f [expr {double($y) / $dbu_per_um}]] \
        [format %.1f $early] [format %.1f $late] [get_full_name $pin]]
}
if {[llength [lsearch -all -index 1 $sinks register]] == 0 || [llength [lsearch -all -index 1 $sinks sram]] == 0} {
    fail "clk has no register or no SRAM sink with an arrival"
}

proc summary {label rows} {
    set count [llength $rows]
    set earliest ""
    set first ""
    set latest ""
    set total 0.0
    set depth 0
    set distance 0.0
    foreach row $rows {
        lassign [lrange $row 8 9] early late
        set total [expr {$total + $late}]
        set depth [expr {$depth + [lindex $row 4]}]
        set distance [expr {$distance + [lindex $row 5]}]
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
        if {$first eq "" || $late < $first} {
            set first $late
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    line [format "%-34s %6d %6.1f %7.0f %9.1f %9.1f %9.1f %9.1f" $label $count \
        [expr {double($depth) / $count}] [expr {$distance / $count}] \
        $earliest $first [expr {$total / $count}] $latest]
}

set registers [lsearch -all -inline -index 1 $sinks register]
line "clk sinks at the slow corner (ps); depth counts buffers and gates from the port"
line [format "%-34s %6s %6s %7s %9s %9s %9s %9s" group sinks depth dist_um early_min late_min late_mean late_max]
summary "registers" $registers
summary "  ungated" [lsearch -all -inline -index 3 $registers 0]
summary "  behind a gate" [lsearch -all -inline -index 3 $registers 1]
foreach unit [concat $units other] {
    set rows [lsearch -all -inline -index 2 $registers $unit]
    if {[llength $rows] == 0} {
        continue
    }
    summary $unit $rows
    foreach gated {0 1} {
        set subset [lsearch -all -inline -index 3 $rows $gated]
        if {[llength $subset] > 0} {
            summary [expr {$gated ? "  behind a gate" : "  ungated"}] $subset
        }
    }
}
summary "SRAMs" [lsearch -all -inline -index 1 $sinks sram]

# SRAM clock pins, with the buffer that each hangs on and its input
line ""
line [format "%-30s %-16s %7s %9s %9s %9s" macro buffer dist_um buffer_in early late]
foreach row [lsort -index 0 [lsearch -all -inline -index 1 $sinks sram]] {
    set iterm [$block findITerm [lindex $row 10]]
    set buffer [[net_driver [$iterm getNet]] getInst]
    set input [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    line [format "%-30s %-16s %7.0f %9.1f %9.1f %9.1f" [lindex $row 0] [$buffer getName] [lindex $row 5] $input {*}[lrange $row 8 9]]
}

# Early and late gap of the registers, with the derates and without them
proc mean_gap {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set register_pins [get_pins [lmap row $registers {lindex $row 10}]]
set derated_gap [mean_gap $register_pins]
unset_timing_derate
line ""
line [format "early and late gap of the registers: %.1f ps with the derates, %.1f ps without" \
    $derated_gap [mean_gap $register_pins]]

# Arrivals of the sinks, one a line, for plots and further sorting
set sink_file [file rootname $report].tsv
set sink_handle [open $sink_file w]
puts $sink_handle [join {instance kind unit gates depth distance_um x_um y_um early_ps late_ps pin} \t]
foreach row $sinks {
    puts $sink_handle [join $row \t]
}
close $sink_handle

# Skew on the worst paths
# Both modes at both corners from here on, with the derates read again. For setup the skew term is the
# capture latency minus the launch latency, so a positive term helps; for
# hold it is launch minus capture. The tree column takes both latencies on
# the same side of the derate, so it leaves out what on-chip variation adds.
read_scenes
foreach {mode sdc} $mode_sdcs {
    read_spef -corner ${mode}_slow $slow_spef
    read_spef -corner ${mode}_fast $fast_spef
}

proc clock_pin {pin_name} {
    set iterm [$::block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        return ""
    }
    foreach candidate [[$iterm getInst] getITerms] {
        if {[string toupper [[$candidate getMTerm] getName]] eq "CLK"} {
            return [get_pins [[$candidate getInst] getName]/[[$candidate getMTerm] getName]]
        }
    }
    return ""
}

proc path_skew {scene check args} {
    set rows [list]
    set side [expr {$check eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set ends [sta::find_timing_paths -path_delay $check -path_group clk -group_path_count $::path_count \
        -endpoint_path_count 1 -sort_by_slack -scenes [get_scenes $scene] {*}$args]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set launch_pin [clock_pin $start]
        set capture_pin [clock_pin $finish]
        if {$launch_pin eq "" || $capture_pin eq ""} {
            continue
        }
        set launch [get_property $launch_pin $side]
        set capture [sta::time_sta_ui [[$end target_clk_path] arrival]]
        set capture_same_side [get_property $capture_pin $side]
        if {$check eq "max"} {
            set term [expr {$capture - $launch}]
            set tree [expr {$capture_same_side - $launch}]
        } else {
            set term [expr {$launch - $capture}]
            set tree [expr {$launch - $capture_same_side}]
        }
        lappend rows [list [sta::time_sta_ui [$end slack]] $launch $capture $term $tree \
            [expr {abs([sta::time_sta_ui [$end crpr]])}] $start $finish]
    }
    return $rows
}

proc report_paths {title scene check args} {
    set rows [path_skew $scene $check {*}$args]
    if {[llength $rows] == 0} {
        fail "no $check path between clock pins of clk in $scene ($title)"
    }
    set against 0
    set term_total 0.0
    set tree_total 0.0
    foreach row $rows {
        set term_total [expr {$term_total + [lindex $row 3]}]
        set tree_total [expr {$tree_total + [lindex $row 4]}]
        if {[lindex $row 3] < 0} {
            incr against
        }
    }
    set count [llength $rows]
    line ""
    line [format "%s, %s %s, worst %d endpoints: skew %+.1f ps and tree %+.1f ps on average, skew against the path at %d" \
        $title $scene [expr {$check eq "max" ? "setup" : "hold"}] $count \
        [expr {$term_total / $count}] [expr {$tree_total / $count}] $against]
    line [format "%8s %8s %8s %8s %8s %8s  %s" slack launch capture skew tree crpr "startpoint -> endpoint"]
    foreach row [lrange $rows 0 9] {
        line [format "%8.1f %8.1f %8.1f %+8.1f %+8.1f %8.1f  %s -> %s" {*}$row]
    }
}

set srams [get_cells [lmap row [lsearch -all -inline -index 1 $sinks sram] {lindex $row 0}]]
report_paths "all paths" func_slow max
report_paths "all paths" func_fast min
report_paths "all paths" shift_fast min
report_paths "from the SRAMs" func_slow max -from $srams
report_paths "into the SRAMs" func_slow max -to $srams
report_paths "into the SRAMs" func_fast min -to $srams
close $handle
