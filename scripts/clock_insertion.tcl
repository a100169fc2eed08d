# Mean clk insertion at the registers at one corner, against the slot's target
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow view_libraries.tcl]

set corner [setting CLOCK_CORNER SS]
set target [setting INSERTION_TARGET ""]
set tolerance [setting INSERTION_TOLERANCE 10.0]
set report [setting INSERTION_REPORT $layout_dir/clock_insertion_$corner.txt]
if {$target eq ""} {
    fail "INSERTION_TARGET is not set"
}

read_view_libraries $corner
read_db [setting IN_DB $layout_dir/6_final.odb]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_values

set spef [file rootname $report].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Midway arrival of each register's clock pin, as in the clock report:
# SRAMs and clock gates aside
set total 0.0
set count 0
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        fail "[get_full_name $pin] has no arrival"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
}
if {$count == 0} {
    fail "no clk register has a clock pin"
}
set mean [expr {$total / $count}]
set line [format "clk insertion at %s: mean %.1f ps over %d registers, target %.1f +/- %.1f ps" \
    $corner $mean $count $target $tolerance]
puts $line
set handle [open $report w]
puts $handle $line
close $handle
if {abs($mean - $target) > $tolerance} {
    fail "clk insertion at $corner is [format %.1f $mean] ps, more than $tolerance ps from $target ps"
}
