# Layout settings for arboga_iwf, by stage

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design and files
set design arboga_iwf
set platform [file join $::env(FLOW_HOME) platforms asap7]
set layout_dir [setting LAYOUT_DIR build/$design/layout]
set synth_netlist [setting SYNTH_NETLIST build/$design/synth/synth.v]
set flow_sdc [setting FLOW_SDC constraints/func.sdc]
file mkdir $layout_dir

# The first flavour gives the taps and the scan-out gates.
set vt_flavours [setting PNR_VT_FLAVOURS {R L SL}]
set thread_count [setting PNR_THREADS 8]
set_thread_count $thread_count

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set macro_libs [setting MACRO_LIBS [list \
    $platform/lib/NLDM/fakeram_256x128.lib \
    $platform/lib/NLDM/fakeregfile_64x64.lib]]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Floorplan
# The outline is held at the one that 48% and 3:2 gave at RTL freeze.
set start_utilization 0.48
set width_over_height 1.5
set core_sites 5130
set core_rows 684
set site_width 0.054
set row_height 0.270
set core_margin 1.08
set map_channel 14.0
set profile_channel 6.0
set fifo_channel 14.0
set fifo_row_gap 2.0
set fifo_clearance 6.0
# FIFO block centre as a share of the core width, after ingress and parser
set fifo_position 0.4
set macro_halo 1.08
set min_row_channel 14.0

# Chip bumps, one array a rail, each a 16 um pad. VDD bumps stand at multiples
# of the pitch from the die origin, VSS bumps at the offset in x and y from them.
set bump_pitch 50.0
set vss_bump_offset 25.0

# Pins
set west_east_pin_layers {M4 M6}
set south_pin_layer M5
set south_pin_pitch 0.48

# Routing layers and reserved tracks
set signal_layers M1-M7
set route_layers M2-M7
set clock_route_layers M4-M7
set power_layers {M8 M9}
set reserved_layer M7
set reserved_every 3

# Power grid
# M8 and M9 carry only the supplies. Straps narrower than 0.5 um need 0.04 um
# of spacing, against 0.5 to 1 um for wider ones, so narrow straps cover more of
# the layer (43% a rail here, 31% with 1.6 um straps).
set m9_strap_width 0.48
set m9_strap_spacing 0.08
set m9_strap_offset 0.3
set m8_strap_width 0.48
set m8_strap_spacing 0.08
set m8_strap_offset 0.3

# M6 under every second M8 strap, M7 in every third gap between reserved tracks
set m6_strap_width 0.288
set m6_strap_every 2
set m7_strap_every 3
# Straps centred on the free tracks (1) or as released (0)
set m7_straps_on_tracks 0

# Rail taps on M5, at half the kit's pitch for the cells in the FIFO channels
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3

# SRAM grid
set sram_m5_width 0.12
set sram_m5_spacing 0.48
set sram_m5_pitch 1.2
set sram_m5_offset 0.3

# Placement
set place_density 0.50
set realign_density_cap 0.35
set realign_share 0.30
set place_seed 1
set setup_margin 0
set max_utilization 70

# Spare cells
# Every cluster holds these RVT cells (kind, cell, count) and one tie cell
# for their inputs. Each placed logic cell must have a cluster centre within
# the reach. The stage plans with the margin taken off, because detailed
# placement moves the logic and the tree and repair stages add cells.
set spare_cells {
    inv   INVx2    2
    buf   BUFx2    2
    nand2 NAND2x1  2
    nor2  NOR2x1   2
    and2  AND2x2   1
    or2   OR2x2    1
    xor2  XOR2x2   1
    aoi22 AOI22x1  1
    oai22 OAI22x1  1
    dff   DFFHQNx1 2
}
set spare_tie TIELOx1
set spare_flavour R
set spare_clock clk
set spare_reach 25.0
set spare_margin 3.0
# Covering radius of the starting lattice, below the planned reach by the
# usual move to a free spot
set spare_lattice_reach 18.0

# Clock tree
# SRAM clock buffers hang one level above their nearest register leaf (leaf),
# or where they arrive nearest the registers' mean (mean).
set sram_clock_feed leaf
# Port registers further than this from the mean arrival (ps) move to a
# nearer leaf of their own gate; empty leaves them where the tree put them.
set port_register_spread ""

# Constraints
set async_inputs {rst_n mgmt_rst_n}

# Scan
set clk_chains 15
set mgmt_chain 15

# Speed grade
# A grade's own settings, such as the 1.3 GHz grade's flow/grade_fast.tcl,
# are read last and override the ones above.
set grade_settings [setting GRADE_TCL ""]
if {$grade_settings ne ""} {
    source $grade_settings
}

proc read_libraries {} {
    global platform vt_flavours macro_libs
    foreach flavour $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set pattern $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*
            foreach lib [glob $pattern] {
                read_liberty $lib
            }
        }
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
}

proc read_lefs {} {
    global platform vt_flavours tech_lef macro_masters
    read_lef $tech_lef
    foreach flavour $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Wire values for placement-stage estimates, and the routing layers that the
# placer's congestion view and the router use. M8 and M9 need values of their own.
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal $::route_layers -clock $::clock_route_layers
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
    set_wire_rc -clock -layer M5
}

# The make flow names each stage's input and output; run alone, a stage takes
# the layout folder's usual names.
proc open_stage {odb} {
    read_libraries
    read_db [setting IN_DB $odb]
}

proc fail {message} {
    puts stderr "FATAL: $message"
    flush stderr
    exit 1
}

# A constraint that matches nothing stops the flow.
proc read_constraints {sdc} {
    if {![file exists $sdc]} {
        fail "constraints $sdc not found"
    }
    tee -variable ::sdc_log [list read_sdc $sdc]
    set unmatched [list]
    foreach line [split $::sdc_log \n] {
        if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
            lappend unmatched $line
        }
    }
    if {[llength $unmatched] > 0} {
        fail "constraints $sdc name objects that do not exist:\n[join $unmatched \n]"
    }
}

# check_setup must be clean, but for the asynchronous resets: they have no input
# delay by design, since set_max_delay alone bounds them, and so the first
# flops of their synchronizers count as unconstrained here. Between the scan
# swap and the stitch the scan inputs are open, so they may be passed over then.
proc check_constraints {{stage stitched}} {
    set report [file join $::layout_dir check_setup.rpt]
    check_setup -verbose > $report
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set faults [list]
    set kind ""
    foreach line $lines {
        if {[regexp {^Warning: There (are|is) [0-9]+ (.*)\.$} $line -> verb what]} {
            set kind $what
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[string match "input port*missing set_input_delay" $kind] && $name in $::async_inputs} {
            continue
        }
        if {[string match "unconstrained endpoint*" $kind] && [fed_by_async_input $name]} {
            continue
        }
        if {$stage eq "unstitched" && [string match "unconstrained endpoint*" $kind] && [open_scan_input $name]} {
            continue
        }
        lappend faults "$kind: $name"
    }
    if {[llength $faults] > 0} {
        puts [join $faults \n]
        fail "check_setup is not clean (see $report)"
    }
}

proc open_scan_input {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    return [expr {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [$iterm getNet] eq "NULL"}]
}

proc fed_by_async_input {pin_name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::async_inputs} {
                return 1
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                set next [[[$driver getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

# Every macro placed and fixed, inside the core, on the manufacturing grid, and
# clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [list]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
    }
}

# Every supply pin on its net, and each net's grid in one piece
proc check_supplies {stage} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    foreach net {VDD VSS} {
        set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
        if {[catch {check_power_grid -net $net {*}$options -error_file $::layout_dir/grid_$net.rpt} message]} {
            fail "supply $net is not connected: $message"
        }
    }
}

proc write_stage {name} {
    set odb [setting OUT_DB $::layout_dir/$name.odb]
    write_db $odb
    write_def [file rootname $odb].def
}
