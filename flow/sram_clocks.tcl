# SRAM clocks against the core registers' mean arrival, shared by the clock
# tree stage, which taps each SRAM's own buffer, and the route stage, which
# trims the taps on the global routes

# Mean late arrival at the clock pins of a clock's edge-triggered registers,
# macros left out, at the slowest scene loaded
proc register_mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
        if {[get_property $pin is_clock] && ![get_property [get_cells -of_objects $pin] is_macro]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        fail "clock $clock has no register clock pin with an arrival"
    }
    return [list [expr {$total / $count}] $count]
}

# Mean late arrival at the pins that an SRAM clock buffer drives
proc sram_pin_arrival {buffer} {
    set loads [list]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [get_property [get_pins [$iterm getName]] arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
}

# Names of the macros that an SRAM clock buffer drives
proc sram_buffer_macros {buffer} {
    set names [list]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend names [[$iterm getInst] getName]
        }
    }
    return [lsort -unique $names]
}

# Delay cells ahead of the SRAM clock buffers whose macros match one of the
# patterns, so that their pins arrive nearest the registers' mean on the
# parasitics loaded. The clock tree stage taps each buffer on the placement
# estimate, which put the registers' mean about 20 ps below the routed one
# and a map macro's pins, behind 84 um of M7, about 25 ps above (run 018).
# Each cell goes in beside the buffer, between its tap and its input, while
# it brings the pins nearer the mean; the short net between them has no
# global route yet and is timed without wire. Returns {buffer cells arrival}
# per buffer.
proc trim_sram_clocks {patterns delay_master max_cells reestimate} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $delay_master]
    if {$master eq "NULL"} {
        fail "no delay cell $delay_master"
    }
    lassign [register_mean_arrival clk] mean count
    puts [format "SRAM clock trim: core registers' mean arrival %.1f ps over %d pins" $mean $count]
    set trimmed [list]
    set names [list]
    foreach inst [$block getInsts] {
        if {[regexp {^sram_clkbuf_[0-9]+$} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort -dictionary $names] {
        set buffer [$block findInst $name]
        set matched 0
        foreach macro [sram_buffer_macros $buffer] {
            foreach pattern $patterns {
                if {[string match $pattern $macro]} {
                    set matched 1
                }
            }
        }
        if {!$matched} {
            continue
        }
        set arrival [sram_pin_arrival $buffer]
        set start $arrival
        set input [$buffer findITerm A]
        lassign [$buffer getLocation] x y
        set cells 0
        while {$cells < $max_cells && $arrival < $mean} {
            set tap [$input getNet]
            set cell [odb::dbInst_create $block $master ${name}_trim_[expr {$cells + 1}]]
            set net [odb::dbNet_create $block ${name}_trim_net_[expr {$cells + 1}]]
            $net setSigType CLOCK
            $input disconnect
            [$cell findITerm A] connect $tap
            [$cell findITerm Y] connect $net
            $input connect $net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            eval $reestimate
            set later [sram_pin_arrival $buffer]
            if {abs($later - $mean) >= abs($arrival - $mean)} {
                # The cell overshoots by more than it was short: take it out
                $input disconnect
                [$cell findITerm A] disconnect
                [$cell findITerm Y] disconnect
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $net
                $input connect $tap
                eval $reestimate
                break
            }
            set arrival $later
            incr cells
        }
        puts [format "SRAM clock trim: %s (%s) %.1f ps, %+.1f from the mean, %d delay cells, now %.1f ps, %+.1f" \
            $name [join [sram_buffer_macros $buffer] " "] $start [expr {$start - $mean}] $cells $arrival [expr {$arrival - $mean}]]
        lappend trimmed [list $name $cells $arrival]
    }
    if {[llength $trimmed] == 0} {
        fail "no SRAM clock buffer drives a macro of $patterns"
    }
    return $trimmed
}
