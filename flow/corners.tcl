# Sign-off's modes at the slow and fast corners, as timing scenes

set mode_sdcs {func constraints/func.sdc shift constraints/shift.sdc}
set corner_processes {slow SS fast FF}

proc corner_libraries {process} {
    global platform vt_flavours macro_libs
    set libs [list]
    foreach flavour $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_*.lib*]
        }
    }
    # The SRAM views are typical only, so every corner takes them.
    return [concat $libs $macro_libs]
}

# The stage has read the slow corner and timed the flow's own constraints.
# Those give way here to sign-off's modes, one constraint file each, and
# every mode is timed at both corners. The files are read with the tree
# built, so that port budgets count from the registers' mean clock arrival.
proc read_scenes {} {
    global mode_sdcs corner_processes
    foreach lib [corner_libraries FF] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    foreach {mode sdc} $mode_sdcs {
        set_mode $mode
        read_constraints $sdc
        set_propagated_clock [all_clocks]
    }
    foreach {mode sdc} $mode_sdcs {
        foreach {corner process} $corner_processes {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $process]
        }
    }
}

# Port budgets take the register nearest the mean clock arrival as they are
# read, so they are read again whenever the parasitics change. Read before
# any wire is priced, they would count from a register that routing has made
# early or late, and the port paths' hold would then be judged wrongly.
proc reread_constraints {} {
    global mode_sdcs
    foreach {mode sdc} $mode_sdcs {
        set_mode $mode
        read_constraints $sdc
        set_propagated_clock [all_clocks]
    }
}

# Worst and total slack of each scene, setup and hold, in ps
proc report_scene_timing {stage} {
    foreach scene [get_scenes] {
        set figures [list]
        foreach check {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
        }
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage [get_name $scene] {*}$figures]
    }
}

proc report_scene_paths {} {
    foreach scene [get_scenes] {
        puts "[get_name $scene]:"
        report_checks -path_delay max -scenes $scene -group_path_count 5 -format end
        report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
    }
}
