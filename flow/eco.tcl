# ----------------------------------------------------------------------------
# eco.tcl
# Timing and electrical ECO round on the routed block
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_report.tcl

read_libraries
read_db $::env(PREVIOUS_DB)
set_cell_rules

set block    [ord::get_db_block]
set mode_sdc $::env(ECO_SDC)
set mode     [file rootname [file tail $mode_sdc]]

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The sign-off parasitics are read where a sign-off run left them, and the
# layout is extracted here otherwise. The SDC comes after them, so that the
# port budgets count from the mean arrival of the routed tree.
proc read_parasitics {} {
    global platform_dir
    set spef_dir ""
    if {[info exists ::env(ECO_SPEF_DIR)]} { set spef_dir $::env(ECO_SPEF_DIR) }
    if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
        foreach corner {SS FF} {
            read_spef -corner $corner $spef_dir/$corner.spef
        }
        puts "eco: parasitics from $spef_dir"
    } else {
        extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
        puts "eco: parasitics extracted in this session"
    }
}

read_parasitics
set ::clock_tree_built 1
read_sdc $mode_sdc

# ============================================================================
# Violations
# ============================================================================

proc electrical_violations {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    llength [regexp -all -inline -line {\(VIOLATED\)} $text]
}

proc report_violations {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set electrical [electrical_violations]
    puts [format "eco %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew, capacitance or fanout violations" \
        $label $setup $hold $electrical]
    list $setup $hold $electrical
}

lassign [report_violations "$mode before"] setup_before hold_before electrical_before
set repair_setup      [expr {$setup_before < $setup_margin}]
set repair_hold       [expr {$hold_before < $hold_margin}]
set repair_electrical [expr {$electrical_before > 0}]

# Why a hold buffer stands: the ends behind it that were under the margin
# before the repair, or, for an end that the repair's other buffers pushed
# under the margin, its slack less the buffer's own delay. Empty where
# neither holds.
proc hold_need {name hold_paths margin} {
    set output [get_pins $name/Y]
    set needs {}
    foreach pin [get_fanout -from $output -endpoints_only -flat] {
        set end [get_full_name $pin]
        if {[dict exists $hold_paths $end]} {
            lassign [dict get $hold_paths $end] start slack
            lappend needs [list $end $slack $start]
        }
    }
    if {[llength $needs]} { return $needs }
    set input [get_pins $name/A]
    set hold [get_property $output slack_min]
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {$hold - $delay < $margin} {
        set end [get_full_name [lindex [get_fanout -from $output -endpoints_only -flat] 0]]
        return [list [list $end [expr {$hold - $delay}] "under the margin without this buffer, after the repair"]]
    }
    return {}
}

# The hook may give the layout tool's own hold repair options.
proc repair_hold_ends {margin setup_margin} {
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
}
if {[info exists ::env(HOLD_REPAIR_HOOK)] && $::env(HOLD_REPAIR_HOOK) ne ""} {
    source $::env(HOLD_REPAIR_HOOK)
}

# ============================================================================
# Repair
# ============================================================================

# Each net's load pins and each cell's master and place, so that the nets
# touched by the repair can be found afterwards.
proc layout_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        set pins [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        dict set state net:[$net getName] [lsort $pins]
    }
    return $state
}

set edited [expr {$repair_setup || $repair_hold || $repair_electrical}]
set changed_nets {}
if {$edited} {
    remove_fillers
    set before [layout_state]

    global_route -start_incremental
    if {$repair_electrical} {
        repair_design
    }
    if {$repair_setup} {
        repair_timing -setup -setup_margin $setup_margin
    }
    # Each hold end under the margin is named with its path before the
    # repair, so that every hold buffer can be traced to a path that needs it.
    set hold_paths [dict create]
    if {$repair_hold} {
        foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1] {
            dict set hold_paths [get_full_name [get_property $path endpoint]] \
                [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
        }
        puts "eco: [dict size $hold_paths] hold ends under $hold_margin ps"
        repair_hold_ends $hold_margin [expr {$hold_setup_guard + $hold_route_reserve}]

        set padding {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match hold* $name] || [dict exists $before inst:$name]} continue
            if {![llength [hold_need $name $hold_paths $hold_margin]]} { lappend padding $name }
        }
        if {[llength $padding]} { remove_buffers {*}$padding }
        puts "eco: [llength $padding] hold buffers without a path under the margin taken out again"
    }
    detailed_placement
    check_placement -verbose

    # Wires of nets whose pins changed or moved are removed, and the
    # incremental global route and the router connect them again.
    set after [layout_state]
    foreach net [$block getNets] {
        set touched [expr {![dict exists $before net:[$net getName]] ||
                           [dict get $before net:[$net getName]] ne [dict get $after net:[$net getName]]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                set key inst:[[$iterm getInst] getName]
                if {![dict exists $before $key] || [dict get $before $key] ne [dict get $after $key]} {
                    set touched 1
                    break
                }
            }
        }
        if {!$touched || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend changed_nets [$net getName]
    }
    puts "eco: [llength $changed_nets] nets rerouted"
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
}

# ============================================================================
# Hold buffers
# ============================================================================

# A hold buffer stays only where a path under the margin ends behind it, and
# never on a path whose setup slack at SS falls below the guard.
proc write_hold_buffers {file_name hold_paths guard before margin} {
    set report [open $file_name w]
    puts $report [format "%-16s %-56s %9s %9s  %s" buffer endpoint hold_ps setup_ps startpoint]
    set count 0
    set unexplained 0
    set short 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || [dict exists $before inst:$name]} continue
        incr count
        set setup [get_property [get_pins $name/Y] slack_max]
        if {$setup < $guard} { incr short }
        set needs [hold_need $name $hold_paths $margin]
        if {![llength $needs]} {
            incr unexplained
            puts $report [format "%-16s %-56s %9s %9.1f  %s" $name - - $setup "no path under the margin"]
        }
        foreach need $needs {
            lassign $need end slack start
            puts $report [format "%-16s %-56s %9.1f %9.1f  %s" $name $end $slack $setup $start]
        }
    }
    close $report
    puts "eco: $count hold buffers written to $file_name, $unexplained without a path under the margin, $short under the setup guard"
    list $count $unexplained $short
}

# ============================================================================
# Routing and fill
# ============================================================================

if {[llength $changed_nets]} {
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $stage_dir/drc.rpt \
        -verbose 1
    check_antennas -report_file $stage_dir/antenna.rpt
}

if {$edited} {
    set fillers {}
    foreach vt $vt_list {
        foreach master $filler_masters {
            lappend fillers [format "%s_ASAP7_75t_%s" $master [string map {VT ""} $vt]]
        }
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
} else {
    puts "eco: nothing to repair in mode $mode"
}

write_stage eco_$mode

# ============================================================================
# Reports
# ============================================================================

# A fresh extraction replaces the router's patches, and the SDC is read
# again so that the port budgets follow the new arrivals.
if {$edited} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    read_sdc $mode_sdc
}
report_violations "$mode after"
if {$edited && $repair_hold} {
    lassign [write_hold_buffers $stage_dir/hold_buffers.rpt $hold_paths $hold_setup_guard $before $hold_margin] count unexplained short
    if {$unexplained || $short} {
        error "eco: $unexplained hold buffers end no path under the margin, $short lie on paths under the setup guard"
    }
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
write_clock_report $stage_dir/clock.rpt
report_design_area
