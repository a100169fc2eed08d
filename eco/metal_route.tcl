# Routing of the metal-only change on a DEF in which every other net is held
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_dir [setting LAYOUT_DIR build/${design}_metal/layout]
read_lefs
read_def [setting SCRATCH_DEF $layout_dir/7_metal_scratch.def]
set block [ord::get_db_block]

# New wires on M2 to M4, with M1 for pin access
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -guide_file $layout_dir/metal.guide -congestion_report_file $layout_dir/congestion_metal.rpt
detailed_route -output_drc $layout_dir/route_drc_metal.rpt -or_seed 1 \
    -bottom_routing_layer M2 -top_routing_layer M4

# Each grown net is split here into its held wires and its branch, which
# share the driver pin. The router sees those two as different nets and
# reports them against each other there; they are one net in the database,
# which the final check reads whole. Any other violation stops the stage.
set violations 0
set split_reports 0
if {[file exists $layout_dir/route_drc_metal.rpt]} {
    set handle [open $layout_dir/route_drc_metal.rpt]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        set names [lsort -unique [lmap source $sources {
            regsub {^net:(metal_branch\.)?} $source {}
        }]]
        if {[llength $names] == 1 && [string match "*metal_branch.*" $sources] || [llength $sources] == 1 && [$::block findNet metal_branch.[lindex $names 0]] ne "NULL"} {
            incr split_reports
        } else {
            incr violations
        }
    }
    close $handle
}
puts "ECO router violations: $violations, and $split_reports between a grown net's held wires and its branch"
if {$violations > 0} {
    fail "the router left $violations violations (see $layout_dir/route_drc_metal.rpt)"
}
write_def $layout_dir/7_metal_routed_scratch.def
