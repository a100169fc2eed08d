# Deliberately bad layout: one map macro moved onto its neighbour, then one
# supply pin cut. Each guard of the flow must stop on it (exit 1).
source flow/settings.tcl
open_stage $layout_dir/2_floorplan.odb
set block [ord::get_db_block]
set case [setting GUARD_CASE macro]

if {$case eq "macro"} {
    set macros [list]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    lassign [[lindex $macros 1] getLocation] x y
    [lindex $macros 0] setPlacementStatus PLACED
    [lindex $macros 0] setLocation [expr {$x + 1000}] $y
    [lindex $macros 0] setPlacementStatus FIRM
    check_macros
} else {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
            [$inst findITerm VDD] disconnect
            break
        }
    }
    check_supplies placed
}
puts "the guard let a bad layout through"
exit 0
