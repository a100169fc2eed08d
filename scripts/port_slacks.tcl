# Port path slacks of one mode at one corner, on the routed block or on its timing model
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow view_libraries.tcl]
source [file join [file dirname [info script]] .. flow reference_registers.tcl]

set corner [setting CORNER SS]
set mode_sdc [setting MODE_SDC constraints/func.sdc]
set model_lib [setting MODEL_LIB ""]
set slacks_file [setting PORT_SLACKS port_slacks.tsv]
set arrivals_file [setting CLOCK_ARRIVALS ""]

read_view_libraries $corner

# The model stands in a wrapper that joins each of its pins to a port of the
# same name, so that both runs name the same ports. The wrapper holds no
# register, so the bounds between the clock domains match nothing there and
# the constraints are read without the check for that. The project's
# constraints count their budgets from the functional register nearest the
# mean arrival, as the hand-off files do.
set ::clock_tree_built 1
if {$model_lib ne ""} {
    read_lef $tech_lef
    read_lef [setting MODEL_LEF ""]
    read_liberty $model_lib
    read_verilog [setting MODEL_WRAPPER ""]
    link_design ${design}_wrapper
    read_sdc $mode_sdc
} else {
    read_db [setting IN_DB $layout_dir/6_final.odb]
    read_spef [setting SPEF ""]
    read_functional_constraints $mode_sdc
}
set_propagated_clock [all_clocks]

proc clock_name {clock} {
    if {$clock eq ""} {
        return -
    }
    return [get_name $clock]
}

# Worst path from each input port to each endpoint, and from each start to
# each output port, setup and hold. Basis is the path's delay inside the
# block with the clock insertion: from the input port on, with the capture
# register's clock arrival, or from the launch edge to the output port.
set clock_ports [list]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set handle [open $slacks_file w]
set count 0
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        foreach check {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $check -group_path_count 1000000 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $check -group_path_count 1000000 \
                    -endpoint_path_count 1000 -unique_paths_to_endpoint]
            }
            foreach end $ends {
                set points [get_property $end points]
                set arrival [get_property [lindex $points end] arrival]
                set basis $arrival
                if {$direction eq "input"} {
                    set basis [expr {$arrival - [get_property [lindex $points 0] arrival]}]
                    set clock_pin [get_property $end endpoint_clock_pin]
                    if {$clock_pin ne "" && [get_property $clock_pin arrival_max_rise] ne ""} {
                        set basis [expr {$basis + [get_property $clock_pin arrival_max_rise]}]
                    }
                }
                puts $handle [join [list $check $name \
                    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
                    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
                    [get_property $end slack] $basis] \t]
                incr count
            }
        }
    }
}
close $handle
puts "port slacks: $count paths of $mode_sdc at $corner in $slacks_file"
if {$count == 0} {
    fail "no port path found"
}

# Rising-edge arrival at every register clock pin, and the reference pins
# that at_mean_arrival chose, if the constraints used it. Clock gates and SRAMs
# are no registers here. The helper's mean counts the SRAM clock pins as
# well, so it is written as the helper gives it, on the registers' time base.
if {$arrivals_file ne ""} {
    set handle [open $arrivals_file w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[info commands mean_clock_arrival] ne "" && ![$clock is_virtual]} {
            set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
            puts $handle [join [list mean $name [expr {[mean_clock_arrival $name] + $rise}]] \t]
        }
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            puts $handle [join [list register $name [get_full_name $pin] \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
        }
    }
    foreach variable [info globals] {
        if {[array exists ::$variable] || [catch {lrange [set ::$variable] 0 3} words]} {
            continue
        }
        if {[llength $words] == 4 && [lindex $words 0] eq "-clock" && [lindex $words 2] eq "-reference_pin"} {
            set pin [lindex $words 3]
            puts $handle [join [list reference [lindex $words 1] [get_full_name $pin] \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
        }
    }
    close $handle
}
