# ----------------------------------------------------------------------------
# recover.tcl
# Leakage and area recovery on the routed block
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_report.tcl

read_libraries
read_db $::env(PREVIOUS_DB)
set_cell_rules

set block   [ord::get_db_block]
set started [clock seconds]

# SLVT stays on the cells that the named paths put there, and no swap here
# adds or removes one.
set slvt_before 0
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt_before }
}

# A failed run must leave no database of an earlier one behind.
file mkdir $stage_dir
file delete $stage_dir/$top.odb $stage_dir/$top.def

set shift_sdc constraints/tpe_shift.sdc
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} { set shift_sdc $::env(SHIFT_SDC) }

# The hook may give the layout tool's own hold repair options.
proc repair_hold_ends {margin setup_margin} {
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
}
if {[info exists ::env(HOLD_REPAIR_HOOK)] && $::env(HOLD_REPAIR_HOOK) ne ""} {
    source $::env(HOLD_REPAIR_HOOK)
}

# ============================================================================
# Modes and parasitics
# ============================================================================

# Both modes are timed in one session, so that every swap is judged against
# the mission and the shift constraints at once. The first set_mode names
# the default mode, with the SS and FF scenes of read_libraries, and the
# shift mode gets two scenes of its own on the same libraries.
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

proc read_constraints {} {
    global func_sdc shift_sdc
    read_sdc -mode func $func_sdc
    read_sdc -mode shift $shift_sdc
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints

# Scenes come as objects or as names, depending on the timer's version.
proc scene_label {scene} {
    if {[catch {$scene name} name]} { set name $scene }
    if {[regexp {^shift_(.+)$} $name -> corner]} { return "shift $corner" }
    return "func $name"
}

# ============================================================================
# Figures
# ============================================================================

proc timing_figures {} {
    set figures [dict create]
    foreach scene [sta::scenes] {
        set label [scene_label $scene]
        dict set figures setup $label [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set figures hold  $label [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $figures
}

# Leakage at SS in uW, of the whole block and of the standard cells alone.
# No activity is read, because the leakage does not depend on it.
proc leakage_power {} {
    with_output_to_variable text { report_power -scene SS -digits 6 }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> total]
        || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> macros]} {
        error "recover: no total or macro line in report_power"
    }
    list [expr {$total * 1e6}] [expr {($total - $macros) * 1e6}]
}

# Standard-cell area as the sign-off counts it: cells with a Liberty view,
# without the SRAMs, taps and fillers.
proc cell_area {} {
    global liberty_masters
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {![info exists liberty_masters($name)]} {
            set liberty_masters($name) [llength [get_lib_cells -quiet */$name]]
        }
        if {$liberty_masters($name)} { set area [expr {$area + [$master getWidth] * [$master getHeight]}] }
    }
    set dbu [$block getDbUnitsPerMicron]
    expr {$area / $dbu / $dbu}
}

# Every failing slew, capacitance and fanout check, as {kind pin}.
proc electrical_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set found [dict create]
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^(max|min) } $line]} {
            if {![regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} { set kind "" }
            continue
        }
        if {![string match "*(VIOLATED)*" $line]} continue
        if {$kind eq "" || ![regexp {^(\S+)\s} $line -> pin]} {
            error "recover: unparsed line of report_check_types: $line"
        }
        dict set found [list $kind $pin] 1
    }
    return $found
}

proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr count }
    }
    return $count
}

# Cells are named as the timer names them, without the escapes of the
# database.
proc db_inst {name} {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} { return "NULL" }
    sta::sta_to_db_inst $cell
}

# ============================================================================
# Cells left as they are
# ============================================================================

# Clock network cells, clock gates, SRAMs, lockup latches and port flops
# keep their masters. Any cell with a pin on a clock net other than a
# flop's clock pin is held as part of the tree, because its pins load the
# tree and a changed leaf would shift the clock of every flop below it.
# Cells on a port's net are held too, because they set the port loads and
# drives that the timing model and the port budgets rest on.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}

proc is_clock_pin {master_name pin_name} {
    global clock_pins
    set key $master_name/$pin_name
    if {![info exists clock_pins($key)]} {
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        set clock_pins($key) [expr {$lib_pin ne "" && [get_property $lib_pin is_clock]}]
    }
    return $clock_pins($key)
}

set held [dict create]
foreach name [port_flops {ha* mig_* reg_*}] {
    dict set held $name "port flop"
}
foreach cell [get_cells *] {
    set name   [get_full_name $cell]
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[dict exists $held $name]} continue
    if {[string match spare_g* $name] || [string match "*${spare_revision_unit}*" [string map {\\ ""} $name]]} {
        dict set held $name spare
    } elseif {[$master isBlock]} {
        dict set held $name macro
    } elseif {[string match ICG* $master_name]} {
        dict set held $name "clock gate"
    } elseif {[regexp {^(DLL|DHL)} $master_name] || [string match scan_lockup* $name]} {
        dict set held $name "lockup latch"
    } elseif {[string match clkbuf* $name]} {
        dict set held $name clock
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[dict exists $clock_nets [$net getName]]} {
                if {[$master isSequential] && [is_clock_pin $master_name [[$iterm getMTerm] getName]]} continue
                dict set held $name clock
                break
            }
            if {[llength [$net getBTerms]]} {
                dict set held $name "port cell"
                break
            }
        }
    }
    if {![dict exists $held $name] && [$master isSequential]} {
        if {!$recover_flops} {
            dict set held $name flop
        } elseif {[string match *_sync.* $name]} {
            # Synchronizer stages stay on the fast flavour, which resolves
            # metastability sooner.
            dict set held $name synchronizer
        }
    }
}

set held_state [dict create]
set held_kinds [dict create]
dict for {name kind} $held {
    set inst [db_inst $name]
    if {$inst eq "NULL"} { error "recover: held cell $name not found" }
    dict set held_state $name [list [[$inst getMaster] getName] [$inst getLocation]]
    dict incr held_kinds $kind
}
puts "recover: cells held: $held_kinds"

# ============================================================================
# Targets of a swap
# ============================================================================

# The RVT twin of an LVT cell has the same LEF size and pins. Only _L and _R
# names are ever produced, so no SLVT cell can appear.
proc rvt_twin {master_name} {
    global twins
    if {![info exists twins($master_name)]} {
        set twins($master_name) ""
        if {[regexp {^(.+)_ASAP7_75t_L$} $master_name -> base]} {
            set twin ${base}_ASAP7_75t_R
            if {[[ord::get_db] findMaster $twin] ne "NULL" && [llength [get_lib_cells -quiet */$twin]]} {
                set twins($master_name) $twin
            }
        }
    }
    return $twins($master_name)
}

# The next smaller drive of the same function and flavour that synthesis and
# repair may use, no wider than the cell and of the same height.
proc smaller_drive {master_name} {
    global smaller
    if {![info exists smaller($master_name)]} {
        set smaller($master_name) ""
        set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
        set master [[ord::get_db] findMaster $master_name]
        if {$lib_cell ne "" && [regexp {(_ASAP7_75t_[LR])$} $master_name -> flavour]} {
            set area [get_property $lib_cell area]
            set best ""
            set best_area 0
            foreach other [sta::find_equiv_cells $lib_cell] {
                set other_name [get_name $other]
                if {![string match *$flavour $other_name] || [get_property $other dont_use]} continue
                set other_area [get_property $other area]
                if {$other_area >= $area || $other_area <= $best_area} continue
                set other_master [[ord::get_db] findMaster $other_name]
                if {$other_master eq "NULL"
                    || [$other_master getWidth] > [$master getWidth]
                    || [$other_master getHeight] != [$master getHeight]} continue
                set best $other_name
                set best_area $other_area
            }
            set smaller($master_name) $best
        }
    }
    return $smaller($master_name)
}

# Hold buffers keep their drive, because it is part of the delay that hold
# repair chose them for, and a smaller buffer on a light load is faster.
proc swap_target {phase name master_name} {
    if {$phase eq "vt"} { return [rvt_twin $master_name] }
    if {[regexp {^hold[0-9]+$} $name]} { return "" }
    smaller_drive $master_name
}

# ============================================================================
# Slack of cells and paths
# ============================================================================

# Setup slack of the worst path through a cell, over every scene.
proc cell_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Ends under a guard, as {pin slack}, on the worst path of each end.
proc weak_ends {side guard} {
    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay $side -slack_max $guard \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin   [get_full_name [$path_end pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
            dict set ends $pin $slack
        }
    }
    return $ends
}

# Cells that can move the delay of a path: those on it and on its capture
# clock, every load of the nets it passes, and the drivers of the side
# inputs of its cells, whose slew the timer merges into the path's.
proc path_cells {path_end} {
    set cells [dict create]
    set pins [[$path_end path] pins]
    set clock_path [$path_end target_clk_path]
    if {$clock_path ne "NULL" && $clock_path ne ""} { lappend pins {*}[$clock_path pins] }
    set nets [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        foreach side [get_pins -of_objects [$pin instance]] {
            set net [$side net]
            if {$net ne "NULL" && $net ne ""} { dict set nets [get_full_name $net] $net }
        }
    }
    foreach net [dict values $nets] {
        foreach other [get_pins -of_objects $net] {
            if {![get_property $other is_port]} { dict set cells [get_full_name [$other instance]] 1 }
        }
    }
    dict keys $cells
}

# ============================================================================
# Swaps
# ============================================================================

# Every cell that the stage changed, with its masters from the first on, the
# cells of the running batch, and the cells whose pins moved in it.
set history [dict create]
set changed [dict create]
set touched [dict create]
set tries   [dict create]
set given_up  [dict create]
set put_backs 0

proc footprint {master_name} {
    regsub {_ASAP7_75t_[LR]$} $master_name ""
}

proc change_cell {name target} {
    upvar #0 history history changed changed touched touched
    set cell [sta::find_instance $name]
    set master_name [get_property $cell ref_name]
    if {![dict exists $history $name]} { dict set history $name [list $master_name] }
    replace_cell $cell $target
    dict lappend history $name $target
    dict set changed $name 1
    if {[footprint $master_name] ne [footprint $target]} { dict set touched $name 1 }
}

# Outside a route session only swaps may be put back, because undoing a
# resize there would leave its wires on the old pins.
proc movable {pool} {
    global phase history
    if {$phase eq "size"} { return $pool }
    set found [dict create]
    foreach name [dict keys $pool] {
        set masters [dict get $history $name]
        if {[footprint [lindex $masters end]] eq [footprint [lindex $masters end-1]]} { dict set found $name 1 }
    }
    return $found
}

proc put_back {name} {
    upvar #0 history history changed changed touched touched tries tries put_backs put_backs
    set masters [dict get $history $name]
    set from [lindex $masters end]
    set masters [lrange $masters 0 end-1]
    replace_cell [sta::find_instance $name] [lindex $masters end]
    if {[llength $masters] > 1} {
        dict set history $name $masters
    } else {
        dict unset history $name
    }
    if {[footprint $from] ne [footprint [lindex $masters end]]} { dict set touched $name 1 }
    dict unset changed $name
    dict set tries $name 1
    incr put_backs
}

# ============================================================================
# Quiet area of the near-critical nets
# ============================================================================

# Rerouted wires couple into the wires beside them. In a trial without this
# area the nets of a macro write path gained about 1 fF each and the path
# lost 16 ps, with no changed cell on it, and the clk_reg root net lost
# 1 fF, which moved every clk_reg sink by 1.5 ps. A cell is therefore
# resized only where none of its nets' route guides comes within one bin of
# the guides of a clock net or of a net whose driver has less setup slack
# than the guard and the route margin. A bin is two gcells of the global
# route (0.57 um each).
set grid_pitch 1140

proc net_bins {net} {
    global grid_pitch
    set boxes [lmap guide [$net getGuides] { $guide getBox }]
    if {![llength $boxes]} { set boxes [list [$net getTermBBox]] }
    set bins [dict create]
    foreach box $boxes {
        for {set x [expr {[$box xMin] / $grid_pitch - 1}]} {$x <= [$box xMax] / $grid_pitch + 1} {incr x} {
            for {set y [expr {[$box yMin] / $grid_pitch - 1}]} {$y <= [$box yMax] / $grid_pitch + 1} {incr y} {
                dict set bins $x,$y 1
            }
        }
    }
    dict keys $bins
}

proc mark_quiet_area {} {
    global quiet clock_nets block recover_setup_guard recover_route_margin
    set quiet [dict create]
    set limit [expr {$recover_setup_guard + $recover_route_margin}]
    set nets [dict create]
    foreach name [dict keys $clock_nets] {
        dict set nets $name [$block findNet $name]
    }
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= $limit} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} { dict set nets [get_full_name $net] [sta::sta_to_db_net $net] }
    }
    dict for {name net} $nets {
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach bin [net_bins $net] { dict set quiet $bin 1 }
    }
    puts "recover: [dict size $quiet] bins around [dict size $nets] clock nets and nets under [format %.0f $limit] ps kept free of rerouted wires"
}

proc in_quiet_area {name} {
    global quiet
    foreach iterm [[db_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach bin [net_bins $net] {
            if {[dict exists $quiet $bin]} { return 1 }
        }
    }
    return 0
}

# Cells that a phase may change, widest slack first. A cell is tried once
# in each phase.
proc candidates {phase} {
    global block held tries recover_setup_guard
    if {$phase eq "size"} { mark_quiet_area }
    set found {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[dict exists $held $name] || [dict exists $tries $name]} continue
        set target [swap_target $phase $name [get_property $cell ref_name]]
        if {$target eq ""} continue
        if {$phase eq "size" && [in_quiet_area $name]} continue
        set slack [cell_slack $name]
        if {$slack < $recover_setup_guard} continue
        lappend found [list $name $slack $target]
    }
    lsort -real -decreasing -index 1 $found
}

# The cell of a pool with the longest stage delay on a path, or "".
proc longest_stage {path_end pool} {
    set found ""
    set longest -1
    set previous ""
    foreach point [$path_end points] {
        set pin [$point pin]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell  [get_full_name [$pin instance]]
            set delay [expr {[$point arrival] - $previous}]
            if {[dict exists $pool $cell] && $delay > $longest} {
                set found $cell
                set longest $delay
            }
        }
        set previous [$point arrival]
    }
    return $found
}

# A batch swaps whole paths at once, so a cell of the batch under the setup
# guard is relieved one cell at a time: the cell of the batch with the
# longest stage delay on its worst path goes back first.
proc relieve_cells {} {
    upvar #0 changed changed
    global recover_setup_guard
    set weak {}
    foreach name [dict keys $changed] {
        set slack [cell_slack $name]
        if {$slack < $recover_setup_guard} { lappend weak [list $name $slack] }
    }
    set count 0
    foreach entry [lsort -real -index 1 $weak] {
        set name [lindex $entry 0]
        while {[dict exists $changed $name] && [cell_slack $name] < $recover_setup_guard} {
            set path_end [lindex [find_timing_paths -path_delay max \
                -through [get_pins -of_objects [sta::find_instance $name]] \
                -group_path_count 1 -endpoint_path_count 1] 0]
            set culprit [longest_stage $path_end $changed]
            if {$culprit eq ""} { set culprit $name }
            put_back $culprit
            incr count
        }
    }
    return $count
}

# Setup ends under the guard must not fall below it, nor below their slack
# at the start where they began under it. Changed cells of any batch go
# back along the worst path, then the batch's cells beside it, then those
# of the end's fan-in, whose slews the timer merges into the path. An end
# with none is left at its slack and reported, because only the routed
# wires moved it.
proc relieve_ends {} {
    upvar #0 history history changed changed given_up given_up
    global recover_setup_guard setup_ends
    set count 0
    while 1 {
        set ends {}
        dict for {pin slack} [weak_ends max $recover_setup_guard] {
            set target $recover_setup_guard
            if {[dict exists $setup_ends $pin]} { set target [dict get $setup_ends $pin] }
            if {[dict exists $given_up $pin]} { set target [dict get $given_up $pin] }
            if {$slack < $target - 0.01} { lappend ends $pin }
        }
        if {![llength $ends]} break
        foreach pin $ends {
            set path_end [lindex [find_timing_paths -path_delay max -to [sta::find_pin $pin] \
                                      -group_path_count 1 -endpoint_path_count 1] 0]
            set culprit [longest_stage $path_end [movable $history]]
            if {$culprit ne ""} {
                put_back $culprit
                incr count
                continue
            }
            set beside 0
            foreach name [path_cells $path_end] {
                if {![dict exists $changed $name]} continue
                put_back $name
                incr beside
            }
            if {!$beside} {
                foreach cell [get_fanin -to [sta::find_pin $pin] -flat -only_cells] {
                    set name [get_full_name $cell]
                    if {![dict exists $changed $name]} continue
                    put_back $name
                    incr beside
                }
            }
            if {!$beside} {
                dict set given_up $pin [sta::time_sta_ui [$path_end slack]]
            }
            incr count $beside
        }
    }
    return $count
}

# Hold ends under the hold guard and worse than at the start get every
# changed cell on their paths, their capture clocks and beside them back.
proc relieve_hold {} {
    upvar #0 history history
    global recover_hold_guard hold_ends
    set pool [movable $history]
    set found {}
    dict for {pin slack} [weak_ends min $recover_hold_guard] {
        if {[dict exists $hold_ends $pin] && $slack >= [dict get $hold_ends $pin] - 0.01} continue
        foreach path_end [find_timing_paths -path_delay min -to [sta::find_pin $pin] \
                              -group_path_count 1 -endpoint_path_count 1] {
            foreach name [path_cells $path_end] {
                if {[dict exists $pool $name]} { lappend found $name }
            }
        }
    }
    set found [lsort -unique $found]
    foreach name $found { put_back $name }
    llength $found
}

# Changed cells that own a pin of a new slew, capacitance or fanout
# violation or drive its net go back.
proc relieve_electrical {} {
    upvar #0 history history
    global electrical_before
    set pool [movable $history]
    set found {}
    dict for {key flag} [electrical_violators] {
        if {[dict exists $electrical_before $key]} continue
        set pin [sta::find_pin [lindex $key 1]]
        set names [list [get_full_name [$pin instance]]]
        set net [$pin net]
        if {$net ne "NULL" && $net ne ""} {
            foreach other [get_pins -of_objects $net -filter "direction == output"] {
                if {![get_property $other is_port]} { lappend names [get_full_name [$other instance]] }
            }
        }
        foreach name $names {
            if {[dict exists $pool $name]} { lappend found $name }
        }
    }
    set found [lsort -unique $found]
    foreach name $found { put_back $name }
    llength $found
}

proc settle {} {
    while 1 {
        set counts [list [relieve_cells] [relieve_ends] [relieve_hold] [relieve_electrical]]
        if {[tcl::mathop::+ {*}$counts] == 0} break
        puts [format "recover: put back %d under the setup guard, %d on setup ends, %d on hold ends, %d on electrical checks" {*}$counts]
    }
}

# ============================================================================
# Routing of resized cells
# ============================================================================

set route_failures {}

# A smaller drive has other pin shapes, so the wires of every net on a
# resized cell are removed, and the incremental global route and the router
# connect them again.
proc reroute {names} {
    global block stage_dir signal_layers platform_dir
    set nets [dict create]
    foreach name $names {
        foreach iterm [[db_inst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {net_name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    if {![dict size $nets]} { return 0 }

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $stage_dir/drc.rpt \
        -verbose 1
    if {[file exists $stage_dir/drc.rpt] && [file size $stage_dir/drc.rpt] > 0} {
        lappend ::route_failures "the router left violations, see $stage_dir/drc.rpt"
    }
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    return [dict size $nets]
}

# ============================================================================
# Batches
# ============================================================================

set timing_before     [timing_figures]
set leakage_before    [leakage_power]
set area_before       [cell_area]
set electrical_before [electrical_violators]
set buffers_before    [hold_buffer_count]
set setup_ends        [weak_ends max $recover_setup_guard]
set hold_ends         [weak_ends min $recover_hold_guard]
puts [format "recover: before, leakage %.1f uW, area %.2f um2, %d slew, capacitance or fanout violations, %d hold buffers" \
    [lindex $leakage_before 1] $area_before [dict size $electrical_before] $buffers_before]

set batches {}
set batch   0
set rerouted_nets 0
# Resizing comes first, while the slack is wide and the quiet area small.
# The swaps then time on the extraction of the rerouted wires, and take the
# slack that the routing left.
set phases {vt}
if {$recover_downsize} { set phases {size vt} }

foreach phase $phases {
    set tries [dict create]
    while 1 {
        set list [candidates $phase]
        if {![llength $list]} break
        incr batch
        set batch_leakage [leakage_power]
        set batch_area    [cell_area]
        set changed   [dict create]
        set touched   [dict create]
        set put_backs 0

        # An incremental route session removes the wires of every net whose
        # cell changes in it, a swap too, so only resized batches run in one.
        if {$phase eq "size"} { global_route -start_incremental }
        foreach entry [lrange $list 0 [expr {$recover_batch_size - 1}]] {
            lassign $entry name slack target
            change_cell $name $target
            dict set tries $name 1
        }
        set tried [dict size $changed]
        settle

        # Routed wires move the slack a little, so a resized batch is timed
        # again on its own extraction and settled once more.
        if {$phase eq "size"} {
            incr rerouted_nets [reroute [dict keys $touched]]
            set touched [dict create]
            global_route -start_incremental
            settle
            incr rerouted_nets [reroute [dict keys $touched]]
        }

        set figures [timing_figures]
        set row [dict create batch $batch phase $phase tried $tried kept [dict size $changed] \
            put_back $put_backs leakage_before $batch_leakage leakage_after [leakage_power] \
            area_before $batch_area area_after [cell_area] \
            buffers [expr {[hold_buffer_count] - $buffers_before}] figures $figures]
        lappend batches $row
        puts [format "recover: batch %d (%s), %d tried, %d kept, %d put back, setup %.1f ps, hold %.1f ps, leakage %.1f uW" \
            $batch $phase $tried [dict size $changed] $put_backs \
            [tcl::mathfunc::min {*}[dict values [dict get $figures setup]]] \
            [tcl::mathfunc::min {*}[dict values [dict get $figures hold]]] [lindex [dict get $row leakage_after] 1]]
    }
}

# ============================================================================
# Hold repair
# ============================================================================

# Swaps that pull hold under the guard are put back, so a repair runs only
# where hold was under the guard already, and within the buffer budget. A
# hold buffer keeps the setup guard of the ECO rounds and their reserve for
# its routing.
set refill [expr {$rerouted_nets > 0}]
set figures [timing_figures]
if {[tcl::mathfunc::min {*}[dict values [dict get $figures hold]]] < $recover_hold_guard} {
    remove_fillers
    set refill 1
    global_route -start_incremental
    set before_repair [dict create]
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        dict set before_repair [get_full_name $cell] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach name [dict keys $held] { set_dont_touch [sta::find_instance $name] }
    repair_hold_ends $recover_hold_guard [expr {$hold_setup_guard + $hold_route_reserve}]
    detailed_placement
    check_placement -verbose

    # New cells, and cells that the repair resized or the placement moved,
    # are routed again.
    set repaired {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        set state [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne $state} { lappend repaired $name }
    }
    incr rerouted_nets [reroute $repaired]
    puts "recover: hold repair changed or added [llength $repaired] cells"
}

# ============================================================================
# Fill
# ============================================================================

set fillers {}
foreach vt $vt_list {
    foreach master $filler_masters {
        lappend fillers [format "%s_ASAP7_75t_%s" $master [string map {VT ""} $vt]]
    }
}
if {$refill} {
    check_antennas -report_file $stage_dir/antenna.rpt
    filler_placement $fillers
    global_connect
    check_placement -verbose
}

# ============================================================================
# Checks
# ============================================================================

# A fresh extraction replaces the router's patches, and the constraints are
# read again so that the port budgets follow the arrivals of this layout.
# The extraction leaves the layout as it is, so the stage is written only
# once every check has passed.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints

set timing_after     [timing_figures]
set leakage_after    [leakage_power]
set area_after       [cell_area]
set electrical_after [electrical_violators]
set buffers_added    [expr {[hold_buffer_count] - $buffers_before}]

set failures $route_failures
foreach label {"func SS" "shift SS"} {
    set slack [dict get $timing_after setup $label]
    if {$slack < $recover_setup_goal} {
        lappend failures [format "setup at %s is %.1f ps, under the goal of %s ps" $label $slack $recover_setup_goal]
    }
}
dict for {label slack} [dict get $timing_after hold] {
    if {$slack < $recover_hold_goal} {
        lappend failures [format "hold at %s is %.1f ps, under the goal of %s ps" $label $slack $recover_hold_goal]
    }
}
dict for {key flag} $electrical_after {
    if {![dict exists $electrical_before $key]} {
        lappend failures "new max [lindex $key 0] violation at [lindex $key 1]"
    }
}
if {$buffers_added > $recover_hold_buffers} {
    lappend failures "$buffers_added hold buffers added, over the budget of $recover_hold_buffers"
}
dict for {name state} $held_state {
    set inst [db_inst $name]
    if {$inst eq "NULL"} {
        lappend failures "held cell $name ([dict get $held $name]) was removed"
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation]] ne $state} {
        lappend failures "held cell $name ([dict get $held $name]) was changed"
    }
}
set slvt_after 0
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt_after }
}
if {$slvt_after != $slvt_before} {
    lappend failures "SLVT cells went from $slvt_before to $slvt_after"
}

# ============================================================================
# Report
# ============================================================================

set swapped   0
set downsized 0
dict for {name masters} $history {
    set from [lindex $masters 0]
    set to   [lindex $masters end]
    if {[string match *_L $from] && [string match *_R $to]} { incr swapped }
    if {[footprint $from] ne [footprint $to]} { incr downsized }
}

proc figure_row {out batch phase tried kept put_back figures buffers leakage_in leakage_out area_in area_out} {
    puts $out [format "%5s %-5s %6s %6s %8s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7d %8.1f %8.1f %8.1f %8.1f" \
        $batch $phase $tried $kept $put_back \
        [dict get $figures setup "func SS"] [dict get $figures setup "shift SS"] \
        [dict get $figures hold "func FF"] [dict get $figures hold "func SS"] \
        [dict get $figures hold "shift FF"] [dict get $figures hold "shift SS"] \
        $buffers [lindex $leakage_in 1] [lindex $leakage_out 1] $area_in $area_out]
}

set out [open $stage_dir/recover.rpt w]
puts $out "Leakage and area recovery of $top"
puts $out ""
puts $out [format "%-26s %s ps at SS, both modes (goal %s ps)" "setup guard" $recover_setup_guard $recover_setup_goal]
puts $out [format "%-26s %s ps at FF and SS, both modes (goal %s ps)" "hold guard" $recover_hold_guard $recover_hold_goal]
puts $out [format "%-26s %s ps above the setup guard" "route margin" $recover_route_margin]
puts $out [format "%-26s %d cells" "batch size" $recover_batch_size]
puts $out [format "%-26s %d" "hold buffer budget" $recover_hold_buffers]
puts $out [format "%-26s %s" "flip-flops" [expr {$recover_flops ? "swapped, but port flops and synchronizers" : "held"}]]
puts $out ""
puts $out "Cells held:"
dict for {kind count} $held_kinds {
    puts $out [format "  %-24s %6d" $kind $count]
}
puts $out ""
puts $out "Batches, slack in ps, standard-cell leakage at SS in uW, cell area in um2:"
puts $out [format "%5s %-5s %6s %6s %8s %8s %8s %8s %8s %8s %8s %7s %8s %8s %8s %8s" \
    batch phase tried kept put_back setup setup hold hold hold hold hold leakage leakage area area]
puts $out [format "%5s %-5s %6s %6s %8s %8s %8s %8s %8s %8s %8s %7s %8s %8s %8s %8s" \
    "" "" "" "" "" func_SS shift_SS func_FF func_SS shift_FF shift_SS buffers before after before after]
figure_row $out - start - - - $timing_before 0 $leakage_before $leakage_before $area_before $area_before
foreach row $batches {
    figure_row $out [dict get $row batch] [dict get $row phase] [dict get $row tried] [dict get $row kept] \
        [dict get $row put_back] [dict get $row figures] [dict get $row buffers] \
        [dict get $row leakage_before] [dict get $row leakage_after] [dict get $row area_before] [dict get $row area_after]
}
figure_row $out - final - - - $timing_after $buffers_added $leakage_before $leakage_after $area_before $area_after
puts $out ""
puts $out [format "%-26s %d" "cells swapped to RVT" $swapped]
puts $out [format "%-26s %d" "cells downsized" $downsized]
puts $out [format "%-26s %d" "nets rerouted" $rerouted_nets]
puts $out [format "%-26s %d added, %d in the layout" "hold buffers" $buffers_added [hold_buffer_count]]
puts $out [format "%-26s %.1f to %.1f uW (%+.1f%%)" "standard-cell leakage, SS" \
    [lindex $leakage_before 1] [lindex $leakage_after 1] \
    [expr {100.0 * ([lindex $leakage_after 1] - [lindex $leakage_before 1]) / [lindex $leakage_before 1]}]]
puts $out [format "%-26s %.1f to %.1f uW" "block leakage, SS" [lindex $leakage_before 0] [lindex $leakage_after 0]]
puts $out [format "%-26s %.2f to %.2f um2" "cell area" $area_before $area_after]
puts $out [format "%-26s %d s" "run time" [expr {[clock seconds] - $started}]]
puts $out ""
if {[dict size $given_up]} {
    set final_ends [weak_ends max $recover_setup_guard]
    puts $out "Setup ends under the guard that no changed cell explains, moved by the routed wires:"
    puts $out [format "  %-60s %9s %9s" end start_ps final_ps]
    dict for {pin slack} $given_up {
        set start [expr {[dict exists $setup_ends $pin] ? [format %.1f [dict get $setup_ends $pin]] : "over"}]
        set final [expr {[dict exists $final_ends $pin] ? [format %.1f [dict get $final_ends $pin]] : "over"}]
        puts $out [format "  %-60s %9s %9s" $pin $start $final]
    }
    puts $out ""
}
if {[llength $failures]} {
    puts $out "FAIL"
    foreach failure $failures { puts $out "  $failure" }
} else {
    puts $out "PASS"
}
close $out

report_checks -path_delay min -scenes {FF shift_FF} -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/hold_FF.rpt
report_checks -path_delay min -scenes {SS shift_SS} -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/hold_SS.rpt
report_checks -path_delay max -scenes {SS shift_SS} -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

if {[llength $failures]} {
    error "recover: [llength $failures] checks failed, see $stage_dir/recover.rpt"
}

puts [format "recover: done, %d swapped, %d downsized, leakage %.1f to %.1f uW, setup %.1f ps, hold %.1f ps" \
    $swapped $downsized [lindex $leakage_before 1] [lindex $leakage_after 1] \
    [tcl::mathfunc::min {*}[dict values [dict get $timing_after setup]]] \
    [tcl::mathfunc::min {*}[dict values [dict get $timing_after hold]]]]
write_stage recover
write_clock_report $stage_dir/clock.rpt
report_design_area
