# The patched DEF with the new wires, as the level's database
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_dir [setting LAYOUT_DIR build/${design}_metal/layout]
read_libraries
read_lefs
read_def [setting SPLICED_DEF $layout_dir/7_metal_spliced.def]
set_wire_values

# The router's own check of the whole database, which routes nothing, comes
# from the flow's tool settings.
set route_check [setting ROUTE_CHECK ""]
if {$route_check eq ""} {
    fail "no route check script given (ROUTE_CHECK)"
}
set drc_report $layout_dir/route_drc_final.rpt
source $route_check
if {![file exists $layout_dir/route_drc_final.rpt]} {
    fail "the route check wrote no report"
}
set signal_violations 0
if {[file exists $layout_dir/route_drc_final.rpt]} {
    set handle [open $layout_dir/route_drc_final.rpt]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> net] && $net ni {VDD VSS}} {
                    incr signal_violations
                    break
                }
            }
        }
    }
    close $handle
}
puts "ECO violations on signal nets after the splice: $signal_violations"
if {$signal_violations > 0} {
    fail "$signal_violations violations on signal nets after the splice (see $layout_dir/route_drc_final.rpt)"
}

write_db [setting OUT_DB $layout_dir/7_metal.odb]
write_def $layout_dir/7_metal.def
write_verilog $layout_dir/7_metal.v
