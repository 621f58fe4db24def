# ----------------------------------------------------------------------------
# recovery_guard.tcl
# Setup slack of every endpoint as recovery reads it
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/settings.tcl

read_libraries
read_db $::env(GUARD_DB)
set_cell_rules

set out_file  $::env(GUARD_OUT)
set shift_sdc $::env(SHIFT_SDC)

# ============================================================================
# Modes and parasitics
# ============================================================================

# The modes, scenes, extraction and constraints are set up as in the last
# check of flow/recover.tcl, and must change with it, so that each slack is
# the one the stage reads.
proc corner_libraries {corner} {
    global lib_dir vt_list macro_masters
    set files {}
    foreach vt $vt_list {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files [library_file asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        lappend files [library_file asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    foreach macro $macro_masters {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

set_mode func
set_mode shift
foreach corner {SS FF} {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}
set_mode func

# GUARD_SPEF reads a sign-off run's SPEF into every scene in place of the
# extraction, which separates the extraction's share of the difference from
# the timer's.
set spef_file ""
if {[info exists ::env(GUARD_SPEF)]} { set spef_file $::env(GUARD_SPEF) }
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "sign-off SPEF $spef_file"
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted by the layout tool"
}
set ::clock_tree_built 1
read_sdc -mode func  $func_sdc
read_sdc -mode shift $shift_sdc

proc scene_label {scene} {
    if {[catch {$scene name} name]} { set name $scene }
    if {[regexp {^shift_(.+)$} $name -> corner]} { return "shift $corner" }
    return "func $name"
}

# ============================================================================
# Endpoints
# ============================================================================

# One row an endpoint and mode, on its worst path over every path group.
# The clock periods lead each mode, which tells the grade of the session.
# The scene's worst slack as the recovery stage reads it closes each mode,
# and a last line marks the table as whole.
set out [open $out_file w]
puts $out [join {mode slack_ps role endpoint startpoint} \t]
foreach mode {func shift} {
    set_mode $mode
    foreach clock [all_clocks] {
        puts $out [join [list clock $mode [get_name $clock] [format %.4f [get_property $clock period]]] \t]
    }
}
set_mode func

foreach scene [sta::scenes] {
    set label [scene_label $scene]
    if {![regexp {^(func|shift) SS$} $label -> mode]} continue
    if {[catch {$scene name} scene_name]} { set scene_name $scene }

    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes $scene_name \
                          -group_path_count 100000000 -endpoint_path_count 1] {
        set pin   [get_full_name [$path_end pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {[dict exists $ends $pin] && [lindex [dict get $ends $pin] 0] <= $slack} continue
        dict set ends $pin [list $slack [$path_end check_role] \
                                [get_full_name [get_property $path_end startpoint]]]
    }
    dict for {pin row} $ends {
        lassign $row slack role start
        puts $out [join [list $mode [format %.4f $slack] $role $pin $start] \t]
    }
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    puts $out [join [list worst $mode [format %.4f $worst] [dict size $ends]] \t]
    puts [format "recovery_guard: %s, %d endpoints, worst %.1f ps" $label [dict size $ends] $worst]
}
puts $out [join [list end $parasitics] \t]
close $out
