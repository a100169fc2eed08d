# Map reads on the sign-off's slow-corner parasitics: for each map macro, its
# clock pin's late arrival against the registers' mean, and the worst setup
# slack of the paths that start at it (the read and the compare behind it)
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set slow_spef [setting SLOW_SPEF build/signoff/$design/parasitics/SS.spef]
set database [setting MAP_READ_DB $layout_dir/6_final.odb]
set report [setting MAP_READ_REPORT $layout_dir/map_read.txt]
foreach input [list $slow_spef $database] {
    if {![file exists $input]} {
        fail "$input not found"
    }
}

open_stage $database
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $slow_spef

# Mean late arrival at the clk pins of the registers, clock gates and macros left out
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$late ne ""} {
        set total [expr {$total + $late}]
        incr count
    }
}
if {$count == 0} {
    fail "no register clock pin of clk has an arrival"
}
set mean [expr {$total / $count}]

set macros [list]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {^u_lookup\.u_way\d_bank\d\.} [$inst getName]]} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] map macros found, not 8"
}

set handle [open $report w]
puts $handle "# Written by scripts/map_read.tcl: func at SS on $slow_spef, clk register mean [format %.1f $mean] ps over $count registers"
puts $handle [format "%-30s %12s %10s  %s" macro clock_late_ps slack_ps endpoint]
set worst ""
set latest ""
foreach name [lsort $macros] {
    set clock_pin ""
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0} {
            set clock_pin $pin
        }
    }
    if {$clock_pin eq ""} {
        fail "$name: no clock pin with a clock"
    }
    set late [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
    set paths [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "$name: no timed path starts at it"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $handle [format "%-30s %+12.1f %10.1f  %s" $name $late $slack [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    if {$latest eq "" || $late > $latest} {
        set latest $late
    }
}
puts $handle [format "worst map read slack %.1f ps, latest map clock %+.1f ps from the register mean" $worst $latest]
close $handle
puts "map read: worst slack [format %.1f $worst] ps, latest clock [format %+.1f $latest] ps, see $report"
