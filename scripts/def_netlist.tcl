# Netlist of a routed DEF as sign-off writes it: cells without signal pins left out
source [file join [file dirname [info script]] .. flow settings.tcl]

set def [setting NETLIST_DEF ""]
set netlist [setting NETLIST_OUT ""]

read_lefs
read_def $def

set physical [list]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist

set handle [open [file rootname $netlist].physical w]
puts $handle [join [lsort $physical] \n]
close $handle
puts "netlist of $def: $netlist, [llength $physical] masters without signal pins left out"
