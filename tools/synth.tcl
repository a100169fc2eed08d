# Synthesis of arboga_iwf for the flow (gatesyn script)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top [setting TOP arboga_iwf]
set out_dir [setting SYNTH_DIR build/$top/synth]
set sdc [setting SYNTH_SDC constraints/func.sdc]
set platform [file join $::env(FLOW_HOME) platforms asap7]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 4]

# Libraries
# LVT comes first, so it sets the units and gives the flops. The SLVT cells
# count as leakier than their twins by leak_price below to keep their share low.
set flavours [setting SYNTH_VT_FLAVOURS {L R SL}]
set libraries {}
foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]]
    }
}
set macros {fakeram_256x128 fakeregfile_64x64}
foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells
# Flops map to DFFHQN of the first flavour only, which layout swaps for SDFH
# scan flops. DFFHQx4 has no scan twin. The fractional-drive cells are barred
# as in the platform, to ease routing congestion.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
foreach flavour [lrange $flavours 1 end] {
    lappend dont_use DFF*_ASAP7_75t_$flavour
}
set_dont_use $dont_use

# Sources
set rtl_options [list -top $top]
foreach folder [setting RTL_INCLUDE {}] {
    lappend rtl_options -include $folder
}
set parse_window [setting PARSE_WINDOW_BYTES {}]
if {$parse_window ne ""} {
    lappend rtl_options -parameter PARSE_WINDOW_BYTES=$parse_window
}
if {![info exists ::env(RTL_FILES)] || [llength $::env(RTL_FILES)] == 0} {
    error "RTL_FILES is empty: the file list comes from design.json"
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Registers
# Every register of the RTL keeps its name and polarity, so equivalence and the
# sign-off's netlist checks can pair them. Constant and equal ones stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.3]]

# Units
# Each unit is built once, alone, with the ports of its text, so that a change
# inside one leaves the cells of the others as they were. A build of changed
# RTL takes the frozen build's border times (SYNTH_BORDERS) for the same reason.
# Unread logic that the ports keep is swept from the flat netlist afterwards.
set_keep_hierarchy -ports iwf_parser iwf_lookup iwf_profile iwf_fifo iwf_realign iwf_builder iwf_mgmt iwf_regs

# Constraints
read_sdc -read_dir /opt/signoff $sdc

set build_options [list -effort [setting SYNTH_EFFORT high] -content_names -stages $out_dir/stages]
set borders [setting SYNTH_BORDERS {}]
if {$borders ne ""} {
    lappend build_options -borders $borders
}
synthesize {*}$build_options
report_borders > $out_dir/borders.txt

# Reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_check_types > $out_dir/electrical.txt
report_checks -path_count 4 > $out_dir/paths.txt

# Port paths without a register at the pin
# in_ready's next value reads the ingress control pins, and out_ready drives
# the egress register's load enable. Both must be timed, from every pin named.
proc check_port_path {name from_ports to_cells} {
    set targets [get_cells $to_cells]
    if {[llength $targets] != 1} {
        error "$name: $to_cells matches [llength $targets] cells, not one"
    }
    foreach port $from_ports {
        set report $::out_dir/${name}_from_$port.txt
        report_checks -from [get_ports $port] -to $targets > $report
        set handle [open $report]
        set text [read $handle]
        close $handle
        if {![regexp {slack \((met|violated)\)} $text]} {
            error "$name: no timed path from $port to $to_cells (see $report)"
        }
    }
}
check_port_path in_ready {in_valid in_sop in_eop} {u_parser/in_ready$*}
check_port_path out_ready {out_ready} u_builder/u_egress_gate.u_icg

# Cell count as the sign-off's size check takes it: macros, buffers and ties aside
set total 0
set buffers 0
set ties 0
set macro_count 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match TIE* $master]} {
        incr ties
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set cells [expr {$total - $macro_count}]
set logic [expr {$cells - $buffers - $ties}]
set counts [open $out_dir/counts.txt w]
puts $counts [format "%-22s %s" parse_window_bytes [expr {$parse_window eq "" ? "default" : $parse_window}]]
puts $counts [format "%-22s %d" cells $cells]
puts $counts [format "%-22s %d" logic_cells $logic]
puts $counts [format "%-22s %d" buffers $buffers]
puts $counts [format "%-22s %d" ties $ties]
puts $counts [format "%-22s %d" macros $macro_count]
puts $counts [format "%-22s %.1f" area_um2 $area]
puts $counts [format "%-22s %.1f" cell_area_um2 [expr {$area - $macro_area}]]
puts $counts [format "%-22s %.1f" slvt_percent [expr {100.0 * $slvt / $cells}]]
puts $counts [format "%-22s %.1f" unrepaired_wns_ps [worst_slack -max]]
close $counts

write_register_record $out_dir/registers_built.tsv
write_netlist $out_dir/synth_units.v
write_netlist -flat -paths $out_dir/synth_built.v
