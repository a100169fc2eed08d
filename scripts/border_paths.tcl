# Worst setup paths between units, on the sign-off's slow-corner parasitics
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set slow_spef [setting SLOW_SPEF build/signoff/$design/parasitics/SS.spef]
set database [setting BORDER_DB $layout_dir/6_final.odb]
set report [setting BORDER_REPORT $layout_dir/border_paths.txt]
set path_count [setting BORDER_PATH_COUNT 20000]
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

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# The worst path into each endpoint, kept where it starts in another unit
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    fail "no timed paths"
}
set worst [dict create]
set inside ""
foreach path $paths {
    set from [unit_of [get_property $path startpoint]]
    set to [unit_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$from eq $to || $from eq "top" || $to eq "top"} {
        if {$inside eq ""} {
            set inside [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        continue
    }
    if {![dict exists $worst "$from $to"]} {
        dict set worst "$from $to" [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

set handle [open $report w]
puts $handle "# Written by scripts/border_paths.tcl: worst setup slack (ps) of func at SS, from [llength $paths] endpoints"
puts $handle [format "%-10s %-10s %9s  %s" from to slack path]
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack start end
    puts $handle [format "%-10s %-10s %9.1f  %s -> %s" {*}$key $slack $start $end]
}
if {$inside ne ""} {
    lassign $inside slack start end
    puts $handle [format "%-10s %-10s %9.1f  %s -> %s" within unit $slack $start $end]
}
close $handle
puts "border paths: [dict size $worst] unit pairs, see $report"
