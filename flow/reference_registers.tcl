# Reference registers of the port budgets in the hand-off constraints

# Sign-off's at_mean_arrival takes the register nearest the mean clock
# arrival, and the spare flops (spare_c<cluster>_dff_<n>) count among them.
# A spare flop has no function, and a metal-only change may take it, so the
# hand-off constraints count from the functional register nearest the same
# mean instead. The project's constraints are read as they are, helper
# included, and the choice is made afterwards from the words that each
# at_mean_arrival variable holds. The layout and sign-off never see it.
proc spare_cell {name} {
    return [regexp {^spare_c\d+_[a-z0-9]+_\d+$} $name]
}

# Sign-off's pin when it is a functional register. Otherwise the
# rising-edge register nearest the helper's mean at the session's corner,
# macros, clock gates and spare cells left out, ties taken by name as the
# helper takes them.
proc functional_reference {clock words} {
    set signoff [lindex $words 3]
    if {![spare_cell [get_full_name [$signoff instance]]]} {
        return $signoff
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
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# A constraint file with its project-relative sources inlined. Commands named
# in drop are left out, with their continuation lines.
proc flatten_sdc {sdc {drop {}}} {
    if {![file exists $sdc]} {
        fail "constraints $sdc not found"
    }
    set handle [open $sdc]
    set lines [split [read $handle] \n]
    close $handle
    set text ""
    set skipping 0
    foreach line $lines {
        if {$skipping} {
            set skipping [string match {*\\} $line]
            continue
        }
        set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        if {$command in $drop} {
            set skipping [string match {*\\} $line]
            continue
        }
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
            append text "# from $included\n"
            append text [flatten_sdc $included $drop]
            continue
        }
        append text $line\n
    }
    return $text
}

# Constraints with fixed reference registers
# The file must have been read in this session, so that each variable set
# from at_mean_arrival holds sign-off's words. Each {*}$variable becomes a
# literal -clock and -reference_pin on the functional register, and the
# helper's source line goes. Returns the flattened text and
# {clock {chosen pin, sign-off's pin}}, pins as objects, in the order of the file.
proc fixed_reference_constraints {sdc} {
    set text [flatten_sdc $sdc]
    set choices [dict create]
    foreach {line variable clock} [regexp -all -inline -line {^[ \t]*set[ \t]+(\w+)[ \t]+\[at_mean_arrival[ \t]+(\w+)\][ \t]*$} $text] {
        set words [set ::$variable]
        if {[lrange $words 0 2] ne [list -clock $clock -reference_pin]} {
            fail "$sdc: $variable holds '$words', not a reference pin of $clock"
        }
        set pin [functional_reference $clock $words]
        dict set choices $clock [list $pin [lindex $words 3]]
        set name [get_full_name $pin]
        set reference "-clock $clock -reference_pin \[get_pins {[string map {\[ \\\[ \] \\\]} $name]}\]"
        set text [string map [list $line\n "" "{*}\$$variable" $reference] $text]
        if {[regexp "\\\$$variable\\M" $text]} {
            fail "$sdc: \$$variable is used other than as {*}\$$variable"
        }
    }
    regsub -all -line {^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*\n} $text "" text
    if {[regexp -line {^[ \t]*source[ \t].*$|at_mean_arrival|mean_clock_arrival} $text remainder]} {
        fail "$sdc: '$remainder' is left in the hand-off constraints"
    }
    return [list $text $choices]
}
