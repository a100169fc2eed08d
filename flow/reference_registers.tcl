# Reference registers of the port budgets in the hand-off constraints

# Sign-off's at_mean_arrival takes the register nearest the mean clock
# arrival, and the spare flops (spare_c<cluster>_dff_<n>) count among them.
# A spare flop has no function, and a metal-only change may take it, so the
# hand-off constraints pass over spare cells and take the functional register
# nearest the same mean. The layout and sign-off keep the helper as it is.
namespace eval reference_registers {
    variable wrapper {return [functional_at_mean_arrival $clock]}
    variable choices [dict create]
}

proc spare_cell {name} {
    return [regexp {^spare_c\d+_[a-z0-9]+_\d+$} $name]
}

# Sign-off's pick when it is a functional register. Otherwise the
# rising-edge register nearest the helper's mean at the session's corner,
# macros, clock gates and spare cells left out, ties taken by name as the
# helper takes them.
proc functional_at_mean_arrival {clock} {
    set words [::reference_registers::signoff_at_mean_arrival $clock]
    if {[llength $words] != 4} {
        return $words
    }
    set signoff [lindex $words 3]
    set signoff_name [get_full_name $signoff]
    if {![spare_cell [get_full_name [$signoff instance]]]} {
        dict set ::reference_registers::choices $clock [list $signoff_name $signoff_name]
        return $words
    }

    set mean [mean_clock_arrival $clock]
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set block [ord::get_db_block]
    set ranked [list]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        set master [[$block findInst $name] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [spare_cell $name]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        lappend ranked [list [expr {abs(($early + $late) / 2.0 - $rise - $mean)}] [get_full_name $pin] $pin]
    }
    if {[llength $ranked] == 0} {
        error "no functional register of $clock has an arrival"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin
    dict set ::reference_registers::choices $clock [list $name $signoff_name]
    return [list -clock $clock -reference_pin $pin]
}

# The helper defines at_mean_arrival again each time a constraint file
# sources it, so the functional choice goes back in after every source.
proc ::reference_registers::wrap {args} {
    variable wrapper
    if {[info procs ::at_mean_arrival] eq "" || [info body ::at_mean_arrival] eq $wrapper} {
        return
    }
    if {[info commands ::reference_registers::signoff_at_mean_arrival] ne ""} {
        rename ::reference_registers::signoff_at_mean_arrival ""
    }
    rename ::at_mean_arrival ::reference_registers::signoff_at_mean_arrival
    proc ::at_mean_arrival {clock} $wrapper
}

# Constraints read with their at_mean_arrival budgets counted from functional registers
proc read_functional_constraints {sdc} {
    trace add execution source leave ::reference_registers::wrap
    try {
        read_constraints $sdc
    } finally {
        trace remove execution source leave ::reference_registers::wrap
    }
}

# {clock {chosen pin, sign-off's pin}} of the constraints read so far
proc reference_choices {} {
    return $::reference_registers::choices
}
