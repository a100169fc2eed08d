# Port nets of the final database, as the timing model needs them
# A timing model gives each pin one lumped capacitance and each arc one load,
# so it agrees with the block only where a port's net is short and holds the
# port alone:
# - an output port's net holds its driver and nothing that reads it, since a
#   reader there would be slowed by the chip's load;
# - mgmt_clk drives one clock buffer alone, within PORT_ROOT_REACH um of its
#   pin, since a long net there would show the chip's clock driver a
#   resistive load. clk keeps its net to the tree's root (flow/cts.tcl), so
#   it is not held to this.
# PORT_NETS_BREAK=1 first adds a reader to the first output port's net and
# moves each clock pin's buffer 40 um from its pin, in memory, so that the
# check must fail.
source [file join [file dirname [info script]] .. flow settings.tcl]

set clock_ports [setting CLOCK_PORTS mgmt_clk]
set reach [setting PORT_ROOT_REACH 10.0]
set break_nets [setting PORT_NETS_BREAK 0]

open_stage [setting IN_DB $layout_dir/6_final.odb]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc readers {net} {
    set found [list]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

if {$break_nets} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
            set reader [odb::dbInst_create $block $master port_nets_break_reader]
            [$reader findITerm A] connect [$bterm getNet]
            puts "port nets: broken: a new buffer reads [$bterm getName]"
            break
        }
    }
    foreach port $clock_ports {
        foreach iterm [readers [[$block findBTerm $port] getNet]] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            $inst setLocation $x [expr {$y + round(40 * $units)}]
            puts "port nets: broken: [$inst getName] moved 40 um north"
        }
    }
}

set faults [list]
set outputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    incr outputs
    if {$net eq "NULL"} {
        lappend faults "output [$bterm getName] has no net"
        continue
    }
    set drivers [expr {[llength [$net getITerms]] - [llength [readers $net]]}]
    if {[llength [readers $net]] > 0} {
        set names [lmap iterm [readers $net] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend faults "output [$bterm getName] is read on its own net by [join [lrange $names 0 2] {, }]"
    }
    if {$drivers != 1} {
        lappend faults "output [$bterm getName] has $drivers drivers"
    }
}
if {$outputs == 0} {
    fail "no output port in the database"
}

foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port with a net"
    }
    set loads [readers [$bterm getNet]]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        lappend faults "clock $port drives [llength $loads] pins, not one clock buffer alone"
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
        fail "clock port $port has no pin shape"
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
    puts [format "port nets: clock %s buffer %s %.1f um from its pin" $port [[[lindex $loads 0] getInst] getName] $distance]
    if {$distance > $reach} {
        lappend faults [format "clock %s buffer stands %.1f um from its pin, more than %.1f um" $port $distance $reach]
    }
}

foreach fault $faults {
    puts "port nets: $fault"
}
if {[llength $faults] > 0} {
    fail "[llength $faults] port nets unfit for the timing model"
}
puts "port nets: $outputs output nets hold their drivers alone, [llength $clock_ports] clock buffers within $reach um of their pins"
