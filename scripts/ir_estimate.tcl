# Static IR drop estimate of a placed database at TT, fed at the chip's bumps
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set in_db [setting IN_DB $layout_dir/3_repair.odb]
set sources_file [setting IR_SOURCES [file rootname $in_db].power.toml]
set report [setting IR_REPORT $layout_dir/ir_estimate.txt]
set out_prefix [file rootname $report]
set limit_pct [setting IR_LIMIT 2.0]
set supply 0.7

# One switching activity for every net but the clocks. On the 1.2 GHz
# part's 3_repair.odb, 0.069 gives 163.6 mW, sign-off's power of the
# workload. The estimate there reads VDD 1.194 % and VSS 1.143 % against
# sign-off's 1.446 % and 1.354 % on the routed level, ratios 0.83 and 0.84.
# It reads low: the worst FIFO macro drops 8.4 mV here against 10.1 mV at
# sign-off, and the placed database has no clock tree yet, whose SRAM clock
# buffers beside the FIFO block drop 10.0 mV in the routed one. On
# 6_final.odb the same activity reads 1.433 % and 1.286 % (0.99 and 0.95).
set activity [setting IR_ACTIVITY 0.069]

# Power that the specification's IR analysis adds to each macro's Liberty
# power, in W
set macro_added {fakeram_256x128 3.0e-3 fakeregfile_64x64 1.5e-3}

if {![file exists $in_db]} {
    fail "database $in_db not found"
}
if {![file exists $sources_file]} {
    fail "feed points $sources_file not found (scripts/power_sources.py writes them from the DEF)"
}
file mkdir [file dirname $report]
file delete -force $report

# TT views and the functional mode
foreach lib [corner_libraries TT] {
    read_liberty $lib
}
read_db $in_db
read_constraints [setting MODE_SDC constraints/func.sdc]
# The flow's wire values include set_layer_rc for M8 and M9, which the
# platform leaves without resistance. The grid analysis reads them too.
set_wire_values
estimate_parasitics -placement

set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
set scene [sta::cmd_scene]

# Feed points
# Each rail's list in the file is ["LAYER", x, y] a point; every point
# becomes a source as wide as an M9 strap on the grid's top layer.
set handle [open $sources_file]
set sources_text [read $handle]
close $handle
set source_size $m9_strap_width
foreach {net volts} [list VDD $supply VSS 0.0] {
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $sources_text -> entries]} {
        fail "$sources_file has no sources.$net line"
    }
    set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]} $entries]
    if {[llength $points] == 0} {
        fail "$sources_file: no feed point of $net could be read"
    }
    set vsrc $out_prefix.$net.vsrc
    set handle [open $vsrc w]
    set count 0
    foreach {entry layer x y} $points {
        if {$layer ne "M9"} {
            fail "$sources_file: $net point ($x, $y) is on $layer, not on the top layer M9"
        }
        puts $handle [format "%s, %s, %g, %g" $x $y $source_size $volts]
        incr count
    }
    close $handle
    set source_count($net) $count
}

# Instance power
# Every cell keeps the power that the timer gives it at this activity, but
# for two changes. Each macro gains the figure above. Before the clock tree
# a clock gate drives hundreds of registers, so the switching power of its
# net would sit in that one cell. For a clock net with more loads than a
# leaf buffer of the tree drives (45 at most in the 1.2 GHz part), that
# power is handed out evenly to the loads, near which the leaf buffers will
# draw it.
set leaf_fanout 64
set block [ord::get_db_block]
set extra [dict create]
proc add_power {name watts} {
    global extra
    if {[dict exists $extra $name]} {
        set watts [expr {[dict get $extra $name] + $watts}]
    }
    dict set extra $name $watts
}
set clock_moved 0.0
foreach net [sta::find_all_clk_nets] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] <= $leaf_fanout} {
        continue
    }
    set driver [get_cells -of_objects [lindex $drivers 0]]
    set switching [lindex [sta::instance_power $driver $scene] 1]
    set share [expr {$switching / [llength $loads]}]
    add_power [get_full_name $driver] [expr {-$switching}]
    foreach load $loads {
        add_power [get_full_name [get_cells -of_objects $load]] $share
    }
    set clock_moved [expr {$clock_moved + $switching}]
}

set macro_liberty 0.0
set added_total 0.0
set macro_count 0
set plain_macros [list]
set band_top ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    set liberty [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
    set macro_liberty [expr {$macro_liberty + $liberty}]
    incr macro_count
    if {[dict exists $macro_added $master_name]} {
        set added [dict get $macro_added $master_name]
    } else {
        set added 0.0
        lappend plain_macros $master_name
    }
    set added_total [expr {$added_total + $added}]
    add_power $name $added
    # The south band ends at the foot of the SRAM row.
    if {$master_name eq "fakeram_256x128"} {
        set foot [$block dbuToMicrons [[$inst getBBox] yMin]]
        if {$band_top eq "" || $foot < $band_top} {
            set band_top $foot
        }
    }
}
if {$band_top eq ""} {
    fail "no fakeram_256x128 in $in_db, so the south band has no top"
}

dict for {name delta} $extra {
    set power [expr {[lindex [sta::instance_power [sta::find_instance $name] $scene] 3] + $delta}]
    set_pdnsim_inst_power -inst $name -power [expr {max($power, 0.0)}]
}

set design [sta::design_power $scene]
set cell_power [expr {[lindex $design 3] - $macro_liberty}]
set total_power [expr {[lindex $design 3] + $added_total}]

# Grid analysis, one rail at a time
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out_prefix.$net.vsrc -voltage_file $out_prefix.$net.csv
}

# Worst pin of each rail, over the die, in the south band and above it
proc worst_drops {csv net supply band_top} {
    set worst [dict create]
    set handle [open $csv]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        if {![string is double -strict $volts]} {
            fail "$csv: unreadable line: $line"
        }
        set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
        set part [expr {$y < $band_top ? "band" : "above"}]
        foreach key [list all $part] {
            if {![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $drop $inst $x $y]
            }
        }
    }
    close $handle
    if {![dict exists $worst all]} {
        fail "$csv holds no pin voltage"
    }
    return $worst
}

proc drop_text {entry supply} {
    lassign $entry drop inst x y
    return [format "%.2f mV (%.3f %%) at %s (%.2f, %.2f)" [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $inst $x $y]
}

set lines [list]
lappend lines "IR drop estimate of $in_db at TT, $supply V"
lappend lines [format "activity %g, power %.1f mW: cells %.1f mW, %d macros %.1f mW from Liberty and %.1f mW added" \
    $activity [expr {$total_power * 1e3}] [expr {$cell_power * 1e3}] $macro_count [expr {$macro_liberty * 1e3}] [expr {$added_total * 1e3}]]
lappend lines [format "clock gates' switching power handed to their loads: %.2f mW" [expr {$clock_moved * 1e3}]]
if {[llength $plain_macros] > 0} {
    lappend lines "macros with Liberty power only: [lsort -unique $plain_macros]"
}
lappend lines "feed points from $sources_file: VDD $source_count(VDD), VSS $source_count(VSS)"
lappend lines [format "south band: y below %.2f um" $band_top]
set failed [list]
foreach net {VDD VSS} {
    set worst [worst_drops $out_prefix.$net.csv $net $supply $band_top]
    set worst_pct [expr {100.0 * [lindex [dict get $worst all] 0] / $supply}]
    lappend lines "$net worst: [drop_text [dict get $worst all] $supply]"
    foreach {key label} {band "in the band" above "above the band"} {
        if {[dict exists $worst $key]} {
            lappend lines "$net $label: [drop_text [dict get $worst $key] $supply]"
        } else {
            lappend lines "$net $label: no pin"
        }
    }
    if {$worst_pct > $limit_pct} {
        lappend failed [format "%s drop %.3f %% is above the limit of %g %%" $net $worst_pct $limit_pct]
    }
}
lappend lines "voltages: $out_prefix.VDD.csv $out_prefix.VSS.csv"

# Outline and macros, for the picture
set handle [open $out_prefix.outline.csv w]
puts $handle "kind,name,x_low,y_low,x_high,y_high"
set die [$block getDieArea]
puts $handle [format "die,%s,%.3f,%.3f,%.3f,%.3f" [$block getName] \
    [$block dbuToMicrons [$die xMin]] [$block dbuToMicrons [$die yMin]] \
    [$block dbuToMicrons [$die xMax]] [$block dbuToMicrons [$die yMax]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $handle [format "macro,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] \
            [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]] \
            [$block dbuToMicrons [$box xMax]] [$block dbuToMicrons [$box yMax]]]
    }
}
puts $handle [format "band,south,%.3f,%.3f,%.3f,%.3f" \
    [$block dbuToMicrons [$die xMin]] [$block dbuToMicrons [$die yMin]] [$block dbuToMicrons [$die xMax]] $band_top]
close $handle

foreach message $failed {
    lappend lines "FAIL: $message"
}
if {[llength $failed] == 0} {
    lappend lines "PASS: both rails within $limit_pct %"
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $failed] > 0} {
    puts stderr "FATAL: [join $failed {; }]"
    exit 1
}
