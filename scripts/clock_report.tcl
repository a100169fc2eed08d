# Clock insertion, skew and the port registers' spread, slow corner, extracted
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow port_registers.tcl]

set mode_sdc [setting MODE_SDC constraints/func.sdc]
set spread_limit [setting PORT_SPREAD_LIMIT 30.0]
set report [setting CLOCK_REPORT $layout_dir/clock_report.txt]

open_stage [setting IN_DB $layout_dir/6_final.odb]
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
set_wire_values

# Extracted parasitics, through a SPEF as the timer takes them
set spef [file rootname $report].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Early and late clock pin arrivals at the rising edge, of the registers or
# of the SRAMs. Clock gates are neither.
proc clock_pin_arrivals {clock {macros 0}} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
        if {[$master isBlock] != $macros || [string match ICG* [$master getName]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        dict set arrivals [get_full_name $pin] [list $early $late]
    }
    return $arrivals
}

# Registers that a data input reaches or that drive an output, as the tree
# and tune stages see them. scan_en is no data input there, because case
# analysis holds it in the functional mode and it reaches every scan flop.
set port_registers [port_registers]

set handle [open $report w]
proc line {text} {
    puts $text
    puts $::handle $text
}

set failed 0
set register_means [dict create]
line [format "%-10s %9s %9s %9s %9s %9s %7s %12s %12s" clock registers min_ps mean_ps max_ps skew_ps ports spread_ps limit_ps]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [clock_pin_arrivals $clock]
    if {[dict size $arrivals] == 0} {
        line "$name: no register clock pin has an arrival"
        set failed 1
        continue
    }
    set total 0.0
    set lowest ""
    set highest ""
    dict for {pin times} $arrivals {
        lassign $times early late
        set total [expr {$total + ($early + $late) / 2.0}]
        if {$lowest eq "" || $early < $lowest} {
            set lowest $early
        }
        if {$highest eq "" || $late > $highest} {
            set highest $late
        }
    }
    set mean [expr {$total / [dict size $arrivals]}]

    set spread 0.0
    set worst ""
    set count 0
    dict for {pin times} $arrivals {
        if {![dict exists $port_registers [file dirname $pin]]} {
            continue
        }
        incr count
        lassign $times early late
        set gap [expr {abs(($early + $late) / 2.0 - $mean)}]
        if {$gap > $spread} {
            set spread $gap
            set worst $pin
        }
    }
    if {$count == 0} {
        line "$name: no port register found"
        set failed 1
    }
    line [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %7d %12.1f %12.1f" $name [dict size $arrivals] \
        $lowest $mean $highest [expr {$highest - $lowest}] $count $spread $spread_limit]
    if {$spread > $spread_limit} {
        line "$name: port register $worst lies [format %.1f $spread] ps from the mean arrival"
        set failed 1
    }
    dict set register_means $name $mean
}

# SRAM clock pins against the registers' mean arrival
line ""
line [format "%-10s %9s %14s %14s" clock srams earliest_ps latest_ps]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [clock_pin_arrivals $clock 1]
    if {[dict size $arrivals] == 0 || ![dict exists $register_means $name]} {
        continue
    }
    set offsets [list]
    dict for {pin times} $arrivals {
        lassign $times early late
        lappend offsets [expr {($early + $late) / 2.0 - [dict get $register_means $name]}]
    }
    set offsets [lsort -real $offsets]
    line [format "%-10s %9d %+14.1f %+14.1f" $name [dict size $arrivals] [lindex $offsets 0] [lindex $offsets end]]
}
close $handle

if {$failed} {
    fail "clock report: a clock misses its target (see $report)"
}
