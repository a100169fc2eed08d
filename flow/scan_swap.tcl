# Every flop to its scan twin
source [file join [file dirname [info script]] settings.tcl]

open_stage $layout_dir/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    fail "no scan_en net"
}

# DFFHQx4 has Q and no twin with Q, so an inverter restores the polarity.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDFH|SDFL|ICG)} $master_name]} {
        continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        if {![regexp {^DFFHQN?(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
            fail "no scan twin for [$inst getName] ($master_name)"
        }
        set scan_master [$db findMaster SDFH${drive}_$suffix]
        if {$scan_master eq "NULL"} {
            fail "no SDFH${drive}_$suffix for [$inst getName]"
        }
        set name [$inst getName]
        set data [[$inst findITerm D] getNet]
        set clock [[$inst findITerm CLK] getNet]
        set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
        set output [[$inst findITerm $output_pin] getNet]
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block $scan_master $name]
        [$scan_flop findITerm D] connect $data
        [$scan_flop findITerm CLK] connect $clock
        [$scan_flop findITerm SE] connect $scan_enable
        if {$output_pin eq "QN"} {
            if {$output ne "NULL"} {
                [$scan_flop findITerm QN] connect $output
            }
        } elseif {$output ne "NULL"} {
            set inverted_net [odb::dbNet_create $block ${name}_inverted]
            [$scan_flop findITerm QN] connect $inverted_net
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] ${name}_inverter]
            [$inverter findITerm A] connect $inverted_net
            [$inverter findITerm Y] connect $output
            incr inverted
        }
        incr swapped
    }
}
puts "Scan flops: $swapped swapped, $inverted with an inverter on Q"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_stage 3_scan
