# Floorplan, pins, taps and power grid
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]

read_lefs
read_libraries
read_verilog $synth_netlist
link_design $design
read_constraints $flow_sdc
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline, as fixed at RTL freeze
set sites $core_sites
set core_width [expr {$sites * $site_width}]
set rows $core_rows
set core_height [expr {$rows * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Routing tracks
source $platform/openRoad/make_tracks.tcl

# Every third M7 track from the west die edge belongs to the parent's buses.
# The grid is rebuilt with only the other two, so nothing can be routed there.
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set m7_tracks [reserved_grid $block kit]
set m7_first_x [dict get $m7_tracks first]
set m7_pitch [$m7 getPitch]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set m7_grid [odb::dbTrackGrid_create $block $m7]
foreach pattern [reserved_free_patterns $m7_tracks $m7_first_x [dbu $die_ux]] {
    $m7_grid addGridPatternX {*}$pattern
}
$m7_grid addGridPatternY $m7_first_x [expr {([dbu $die_uy] - $m7_first_x) / $m7_pitch + 1}] $m7_pitch

# Macros by master and hierarchy; the key joins the indices found in the name
proc find_macros {master_name pattern} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set indices [lrange [regexp -inline $pattern [$inst getName]] 1 end]
        if {[llength $indices] > 0} {
            dict set found [join $indices _] $inst
        }
    }
    return $found
}

# Lowest y at or below the one asked for that puts the macro's M4 pins on M4 tracks
proc pin_aligned_y {inst y orient} {
    set master [$inst getMaster]
    set offset ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    set offset [expr {([$box yMin] + [$box yMax]) / 2}]
                    break
                }
            }
            break
        }
        break
    }
    if {$orient in {MX R180}} {
        set offset [expr {[$master getHeight] - $offset}]
    }
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set track_origin [lindex [$grid getGridY] 0]
    set step [expr {[lindex [$grid getGridY] 1] - $track_origin}]
    set base [expr {$track_origin - $offset}]
    set snapped [expr {$base + int(floor(([dbu $y] - $base) / double($step))) * $step}]
    return [um $snapped]
}

proc place_at {inst x y orient} {
    set y [pin_aligned_y $inst $y $orient]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set map_macros [find_macros fakeram_256x128 {u_lookup.*u_way([0-9]+)_bank([0-9]+)}]
set profile_macros [find_macros fakeram_256x128 {u_profile.*u_bank([0-9]+)}]
set fifo_macros [find_macros fakeregfile_64x64 {u_fifo.*u_slice([0-9]+)}]
if {[dict size $map_macros] != 8 || [dict size $profile_macros] != 4 || [dict size $fifo_macros] != 8} {
    fail "expected 8 map, 4 profile and 8 FIFO macros, found [dict size $map_macros], [dict size $profile_macros], [dict size $fifo_macros]"
}
set ram [[ord::get_db] findMaster fakeram_256x128]
set ram_width [um [$ram getWidth]]
set ram_height [um [$ram getHeight]]
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [um [$regfile getWidth]]
set regfile_height [um [$regfile getHeight]]

# North band: map ways from the west edge, each bank pair around its channel
set north_y [expr {$core_uy - $ram_height}]
set way_width [expr {2 * $ram_width + $map_channel}]
for {set way 0} {$way < 4} {incr way} {
    set x [expr {$core_lx + $way * $way_width}]
    place_at [dict get $map_macros ${way}_0] $x $north_y MY
    place_at [dict get $map_macros ${way}_1] [expr {$x + $ram_width + $map_channel}] $north_y R0
}
set map_east [expr {$core_lx + 4 * $way_width}]

# Profile pairs at the east end, flipped so that clock and address face south
set pair_width [expr {2 * $ram_width + $profile_channel}]
set profile_west [expr {$core_ux - 2 * $pair_width}]
for {set pair 0} {$pair < 2} {incr pair} {
    set x [expr {$profile_west + $pair * $pair_width}]
    place_at [dict get $profile_macros [expr {2 * $pair}]] $x $north_y R180
    place_at [dict get $profile_macros [expr {2 * $pair + 1}]] [expr {$x + $ram_width + $profile_channel}] $north_y MX
}
set spare_gap [expr {$profile_west - $map_east}]
if {$spare_gap < 0} {
    fail "the core is [format %.2f [expr {-$spare_gap}]] um too narrow for the macro row; move the profile pairs into the south band"
}

# South band: FIFO block where a VDD bump and a VSS bump both fall inside it
if {![info exists fifo_columns]} {
    set fifo_columns 4
}
set fifo_rows [expr {8 / $fifo_columns}]
set fifo_width [expr {$fifo_columns * $regfile_width + $fifo_columns / 2 * $fifo_channel}]
set fifo_height [expr {$fifo_rows * $regfile_height + ($fifo_rows - 1) * $fifo_row_gap}]
set band_top [expr {$north_y - $fifo_clearance}]
set target_x [expr {$core_lx + $fifo_position * $core_width}]
set target_y [expr {($core_ly + $band_top) / 2}]
set best ""
for {set i 0} {$i * $bump_pitch < $die_ux} {incr i} {
    for {set j 0} {$j * $bump_pitch < $die_uy} {incr j} {
        foreach dx {-1 1} {
            foreach dy {-1 1} {
                set cx [expr {$i * $bump_pitch + $dx * $vss_bump_offset / 2}]
                set cy [expr {$j * $bump_pitch + $dy * $vss_bump_offset / 2}]
                set lx [expr {$cx - $fifo_width / 2}]
                set ly [expr {$cy - $fifo_height / 2}]
                if {$lx < $core_lx + $min_row_channel || $ly < $core_ly + $fifo_clearance
                    || $ly + $fifo_height > $band_top} {
                    continue
                }
                set cost [expr {abs($cx - $target_x) + abs($cy - $target_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $lx $ly]
                }
            }
        }
    }
}
if {$best eq ""} {
    fail "no place in the south band holds the FIFO block over a bump of each rail"
}
lassign $best cost fifo_lx fifo_ly
set fifo_lx [expr {$core_lx + round(($fifo_lx - $core_lx) / $site_width) * $site_width}]
set fifo_ly [expr {$core_ly + round(($fifo_ly - $core_ly) / $row_height) * $row_height}]
# Facing pairs around a channel, pairs back to back
set fifo_x [list]
for {set column 0} {$column < $fifo_columns} {incr column} {
    lappend fifo_x [expr {$fifo_lx + $column / 2 * (2 * $regfile_width + $fifo_channel) + $column % 2 * ($regfile_width + $fifo_channel)}]
}
for {set slice 0} {$slice < 8} {incr slice} {
    set column [expr {$slice % $fifo_columns}]
    set y [expr {$fifo_ly + ($slice / $fifo_columns) * ($regfile_height + $fifo_row_gap)}]
    set orient [expr {$column % 2 ? "R0" : "MY"}]
    place_at [dict get $fifo_macros $slice] [lindex $fifo_x $column] $y $orient
}
puts [format "FIFO block at %.2f %.2f, %.2f x %.2f um" $fifo_lx $fifo_ly $fifo_width $fifo_height]

check_macros

# Gaps between macros narrower than a tapped row are kept for routing only
set routing_only [list]
if {$spare_gap > 0 && $spare_gap < $min_row_channel} {
    lappend routing_only [list $map_east $north_y $profile_west $core_uy]
}
if {$map_channel < $min_row_channel} {
    for {set way 0} {$way < 4} {incr way} {
        set x [expr {$core_lx + $way * $way_width + $ram_width}]
        lappend routing_only [list $x $north_y [expr {$x + $map_channel}] $core_uy]
    }
}
for {set pair 0} {$pair < 2} {incr pair} {
    set x [expr {$profile_west + $pair * $pair_width + $ram_width}]
    lappend routing_only [list $x $north_y [expr {$x + $profile_channel}] $core_uy]
}
foreach box $routing_only {
    create_blockage -region $box
}

# Pins
proc port_bits {pattern} {
    set bits [list]
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend bits $name
        }
    }
    return [lsort -command compare_bits $bits]
}

# Bus bits from the most significant down, so that byte 0 comes first
proc compare_bits {a b} {
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> base_a index_a
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    if {$index_a eq "" || $index_b eq ""} {
        return 0
    }
    return [expr {$index_b - $index_a}]
}

proc on_track {layer_name axis position} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set best ""
    foreach track [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
        set distance [expr {abs($track - [dbu $position])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $track]
        }
    }
    return [um [lindex $best 1]]
}

# West and east: groups in byte order from the north end of the south band,
# each byte on the other layer from its neighbours.
proc place_stream_pins {groups x_edge} {
    set count 0
    foreach group $groups {
        incr count [llength $group]
    }
    if {[info exists ::stream_pin_pitch]} {
        place_stream_pins_pitched $groups $x_edge
        return
    }
    set top [expr {$::north_y - 2 * $::macro_halo}]
    set bottom [expr {$::core_ly + 2.0}]
    set pitch [expr {($top - $bottom) / $count}]
    set index 0
    set group_index 0
    foreach group $groups {
        set layer [lindex $::west_east_pin_layers [expr {$group_index % 2}]]
        foreach pin $group {
            set y [on_track $layer y [expr {$top - ($index + 0.5) * $pitch}]]
            place_pin -pin_name $pin -layer $layer -location [list $x_edge $y] -force_to_die_boundary
            incr index
        }
        incr group_index
    }
}

# Each layer's pins at its own pitch down from the top of the band, in group
# order, every pin on a track of its layer
proc place_stream_pins_pitched {groups x_edge} {
    set top [dbu [expr {$::north_y - $::macro_halo}]]
    set next [dict create]
    set pitch [dict create]
    foreach layer $::west_east_pin_layers {
        dict set pitch $layer [dbu [dict get $::stream_pin_pitch $layer]]
        set y [dbu [on_track $layer y [um [expr {$top - [dict get $pitch $layer] / 2}]]]]
        if {$y > $top} {
            set y [expr {$y - [track_step $layer]}]
        }
        dict set next $layer $y
    }
    set group_index 0
    foreach group $groups {
        set layer [lindex $::west_east_pin_layers [expr {$group_index % 2}]]
        foreach pin $group {
            set y [dict get $next $layer]
            if {$y < [dbu $::core_ly]} {
                fail "the $layer pins at [dict get $::stream_pin_pitch $layer] um reach below the core at $pin"
            }
            place_pin -pin_name $pin -layer $layer -location [list $x_edge [um $y]] -force_to_die_boundary
            dict set next $layer [expr {$y - [dict get $pitch $layer]}]
        }
        incr group_index
    }
    dict for {layer y} $next {
        puts [format "Pins at x %.3f on %s: lowest at %.3f um" $x_edge $layer [um [expr {$y + [dict get $pitch $layer]}]]]
    }
}

proc track_step {layer_name} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    return [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
}

proc byte_groups {data sideband} {
    set groups [list]
    set bits [port_bits $data]
    for {set i 0} {$i < [llength $bits]} {incr i 8} {
        lappend groups [lrange $bits $i [expr {$i + 7}]]
    }
    set extra [list]
    foreach pattern $sideband {
        lappend extra {*}[port_bits $pattern]
    }
    lappend groups $extra
    return $groups
}

place_stream_pins [byte_groups {in_data*} {in_valid in_sop in_eop in_empty* in_ready}] 0
place_stream_pins [byte_groups {out_data*} {out_valid out_sop out_eop out_empty* out_disp* out_ready}] $die_ux

# South: register port, clocks and resets at the middle, scan on either side
set south_pins [list]
foreach pattern {scan_in* scan_en reg_req reg_write reg_addr* reg_wdata* clk rst_n mgmt_clk mgmt_rst_n reg_ack reg_rdata* scan_out*} {
    lappend south_pins {*}[port_bits $pattern]
}
set south_x [expr {($core_lx + $core_ux) / 2 - [llength $south_pins] * $south_pin_pitch / 2}]
foreach pin $south_pins {
    place_pin -pin_name $pin -layer $south_pin_layer \
        -location [list [on_track $south_pin_layer x $south_x] 0] -force_to_die_boundary
    set south_x [expr {$south_x + $south_pin_pitch}]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] has no place on the edge"
    }
}

# Taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
    -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach box $routing_only {
    lassign [lmap value $box {dbu $value}] lx ly ux uy
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= $lx - [dbu $macro_halo] && [$row_box xMax] <= $ux + [dbu $macro_halo]
            && [$row_box yMin] >= $ly - [dbu $macro_halo] && [$row_box yMax] <= $uy + [dbu $macro_halo]} {
            odb::dbRow_destroy $row
        }
    }
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP CORE}
            && ![$inst isBlock] && [$inst getPlacementStatus] ne "NONE"
            && [$inst_box xMin] >= $lx - [dbu $macro_halo] && [$inst_box xMax] <= $ux + [dbu $macro_halo]
            && [$inst_box yMin] >= $ly - [dbu $macro_halo] && [$inst_box yMax] <= $uy + [dbu $macro_halo]} {
            odb::dbInst_destroy $inst
        }
    }
}

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# M6 and M8 both run along x. M6 straps lie under every second M8 strap of
# their own net, where the M7 straps join the two by stacked cuts. The other
# M8 straps reach M6 through up to 1.12 um of M7 strap (12.5 ohm/um), so the
# M7 straps carry current there. Offsets count from the core's lower left
# corner.
set m8_pair_pitch [expr {2 * ($m8_strap_width + $m8_strap_spacing)}]
set m6_strap_offset [expr {$m8_strap_offset + ($m8_strap_width - $m6_strap_width) / 2}]
set m6_strap_spacing [expr {$m8_strap_width + $m8_strap_spacing - $m6_strap_width}]
set m6_strap_pitch [expr {$m6_strap_every * $m8_pair_pitch}]

# M7 straps are one track wide, VDD and VSS on the two free tracks between a
# pair of reserved ones. The next width that the kit allows on M7 (0.16 um)
# would reach over a reserved track.
set m7_width [um [$m7 getWidth]]
set m7_vdd_x [reserved_gap_start $m7_tracks [expr {[dbu $core_lx] + [$m7 getWidth] / 2}]]
set m7_strap_pitch [expr {$m7_strap_every * [um [dict get $m7_tracks step]]}]
# The grid places a stripe's centre at the offset and spaces the pair edge to
# edge. Set as released, each strap lies 16 nm off its track, toward a
# reserved one, where a chip wire would stand 16 nm from it; m7_straps_on_tracks
# puts them on the free tracks.
set m7_vdd_strap [reserved_strap_x $m7_tracks $m7_vdd_x $m7_straps_on_tracks]
set m7_vss_strap [reserved_strap_x $m7_tracks [expr {$m7_vdd_x + $m7_pitch}] $m7_straps_on_tracks]
set m7_strap_offset [expr {[um $m7_vdd_strap] - $core_lx}]
set m7_strap_spacing [expr {[um [expr {$m7_vss_strap - $m7_vdd_strap}]] - $m7_width}]

define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_pair_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch [expr {2 * ($m9_strap_width + $m9_strap_spacing)}] -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays from M6 up break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros' supply pins run along x on M4. Dense M5 straps cross every pin
# and meet the core grid's M6 straps, which replace the core M5 straps there.
set sram_masters [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $layout_dir/pdn_failed_vias.rpt

check_supplies floorplan

write_stage 2_floorplan
