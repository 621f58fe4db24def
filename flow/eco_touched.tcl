# ----------------------------------------------------------------------------
# eco_touched.tcl
# Timing repair of the paths that an ECO touched
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_report.tcl

read_libraries
read_db $::env(PREVIOUS_DB)
set_cell_rules

set block    [ord::get_db_block]
set mode_sdc $::env(ECO_SDC)
set mode     [file rootname [file tail $mode_sdc]]
set tag      eco_touched

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $mode_sdc

# ============================================================================
# Cells and nets that may change
# ============================================================================

# The ECO's record lists the cells it added and the nets it rerouted. Only
# those, and what a repair adds to them, may change. Every other cell and
# net is held, so that the repair cannot reach an untouched path.
set free_cells [dict create]
set free_nets  [dict create]
foreach line [split [read [open $::env(ECO_RECORD)]] "\n"] {
    if {[regexp {^\s+added (\S+)} $line -> name]} { dict set free_cells $name 1 }
    if {[regexp {^\s+rerouted (\S+)} $line -> name]} { dict set free_nets $name 1 }
}

# The flops under a clock net that the ECO loaded see their clock a little
# later, which takes hold slack from paths into them. Their data nets, and
# the input nets of macros clocked there, may therefore take hold buffers too.
set clocked 0
foreach name [dict keys $free_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach sink [[$output getNet] getITerms] {
            set flop [$sink getInst]
            if {[[$flop getMaster] isBlock]} {
                foreach pin [$flop getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
                        dict set free_nets [[$pin getNet] getName] 1
                    }
                }
                incr clocked
                continue
            }
            if {![[$flop getMaster] isSequential]} continue
            foreach pin {D SI} {
                set data [$flop findITerm $pin]
                if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
                dict set free_nets [[$data getNet] getName] 1
            }
            incr clocked
        }
    }
}
puts "$tag: [dict size $free_cells] cells and [dict size $free_nets] nets free, $clocked flops under loaded clock nets"

set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $free_cells [$inst getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lappend held_cells [$inst getName]
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free_nets [$net getName]]} continue
    lappend held_nets [$net getName]
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

proc report_violations {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $::tag $label $setup $hold]
    list $setup $hold
}

# Touched paths are repaired to a setup margin, because the added logic
# hangs on the grant path, which the release margin already binds. This
# session's extraction reads about 12 ps below the sign-off timing.
set touched_setup_margin 45

# A layout tool may pad hold ends beyond the repair that the margin asks for.
# The make include of the tools can name a hook that redefines this proc.
proc repair_hold_ends {margin} {
    repair_timing -hold -hold_margin $margin
}
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
    source $::env(ECO_REPAIR_HOOK)
}

lassign [report_violations "$mode before"] setup_before hold_before

# ============================================================================
# Repair
# ============================================================================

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

remove_fillers
set before [layout_state]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M6 $bus_adjustment
global_route -start_incremental

# Held cells are locked before the repair, which may otherwise shift them
# while it places its buffers.
set restore {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend restore $inst
    }
}
repair_design
if {$setup_before < $touched_setup_margin} {
    repair_timing -setup -setup_margin $touched_setup_margin
}

# Each hold end under the margin after the setup repair is named with its
# path, so that every hold buffer can be traced to a path that needs it.
# The repair also pads ends that meet the margin narrowly, and those buffers
# go again.
set hold_paths [dict create]
set hold_removed 0
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
    foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
        dict set hold_paths [get_full_name [get_property $path endpoint]] \
            [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
    set cells_before [dict create]
    foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
    repair_hold_ends $eco_hold_margin
    set padding {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] || ![string match hold* $name]} continue
        set needed 0
        foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
            if {[dict exists $hold_paths [get_full_name $pin]]} { set needed 1 }
        }
        if {!$needed} { lappend padding $name }
    }
    if {[llength $padding]} {
        remove_buffers {*}$padding
        set hold_removed [llength $padding]
    }
}
puts "$tag: [dict size $hold_paths] hold ends under the margin, $hold_removed padding buffers taken out again"

detailed_placement
foreach inst $restore { $inst setPlacementStatus PLACED }
check_placement -verbose

set after [layout_state]
set changed_nets {}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before inst:[$inst getName]]} { lappend added [$inst getName] }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set key net:[$net getName]
    set touched [expr {![dict exists $before $key] || [dict get $before $key] ne [dict get $after $key]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst_key inst:[[$iterm getInst] getName]
            if {![dict exists $before $inst_key] || [dict get $before $inst_key] ne [dict get $after $inst_key]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend changed_nets [$net getName]
}
puts "$tag: [llength $added] cells added, [llength $changed_nets] nets rerouted"

# ============================================================================
# Hold buffers
# ============================================================================

# A hold buffer stays only where a path under the margin ends behind it. The
# report lists each one, and whether it sits on a net of the added logic or
# on an old net of release 1.0.1.
set eco_nets [dict create]
foreach line [split [read [open $::env(ECO_RECORD)]] "\n"] {
    if {[regexp {^\s+rerouted (\S+)} $line -> name]} { dict set eco_nets $name 1 }
}
set hold_report [open $stage_dir/hold_buffers.rpt w]
puts $hold_report [format "%-16s %-5s %-28s %-48s %9s  %s" buffer net_of net endpoint slack_ps startpoint]
set hold_buffers 0
set old_hold_buffers 0
set unexplained 0
foreach name $added {
    set inst [$block findInst $name]
    if {![string match hold* $name] || $inst eq "NULL"} continue
    incr hold_buffers
    set net [[$inst findITerm A] getNet]
    set kind [expr {[dict exists $eco_nets [$net getName]] ? "eco" : "old"}]
    if {$kind eq "old"} { incr old_hold_buffers }
    set ends {}
    foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
        set end [get_full_name $pin]
        if {[dict exists $hold_paths $end]} { lappend ends $end }
    }
    if {![llength $ends]} {
        incr unexplained
        puts $hold_report [format "%-16s %-5s %-28s %-48s %9s  %s" $name $kind [$net getName] - - "no path under the margin"]
        continue
    }
    foreach end $ends {
        lassign [dict get $hold_paths $end] start slack
        puts $hold_report [format "%-16s %-5s %-28s %-48s %9.1f  %s" $name $kind [$net getName] $end $slack $start]
    }
}
close $hold_report
puts "$tag: $hold_buffers hold buffers, $old_hold_buffers on old nets, written to $stage_dir/hold_buffers.rpt"
if {$unexplained} { error "$tag: $unexplained hold buffers end no path under the hold margin" }
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

if {[llength $changed_nets]} {
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $stage_dir/drc.rpt \
        -verbose 1
    check_antennas -report_file $stage_dir/antenna.rpt
}

set fillers {}
foreach vt $vt_list {
    foreach master $filler_masters {
        lappend fillers [format "%s_ASAP7_75t_%s" $master [string map {VT ""} $vt]]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The record of this round, the previous round's entries first.
set record [open $stage_dir/eco_limit.rpt w]
puts -nonewline $record [read [open $::env(ECO_RECORD)]]
foreach name $added { puts $record "  added $name" }
foreach name $changed_nets { puts $record "  rerouted $name" }
close $record

write_stage eco_$mode

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $mode_sdc
report_violations "$mode after"
report_tns -digits 1
set free_pins [get_pins -of_objects [get_cells [concat [dict keys $free_cells] $added]]]
report_checks -path_delay max -through $free_pins -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/setup_touched.rpt
report_checks -path_delay min -through $free_pins -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/hold_touched.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
write_clock_report $stage_dir/clock.rpt
report_design_area
