# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clocks, scan order and setup repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_report.tcl

read_libraries
read_db $::env(PREVIOUS_DB)
read_sdc $func_sdc
set_cell_rules
free_scan_enable

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The SRAM clock pins are taken off their nets here and hung on the
# register tree once it is built, each on a buffer of its own, which the
# step that clocks SRAMs earlier moves up the tree. Left on the tree, they
# would arrive with the flip-flops (run 38), but could not be moved.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
        if {![llength $lib_pin] || ![get_property [lindex $lib_pin 0] is_clock]} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the tree"

# ============================================================================
# Clock trees
# ============================================================================

estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================

# Register leaves below a net: nets of the tree that drive registers alone.
# A net that also feeds a clock gate or another buffer sits higher in the
# tree, and an SRAM hung there is clocked long before its flip-flops.
proc register_leaves {net_name} {
    set leaves {}
    set queue [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        set inner 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                incr inner
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[regexp {^ICG} [$master getName]] || [$master isBlock]} {
                incr inner
            } else {
                incr registers
            }
        }
        if {$registers && !$inner} { lappend leaves $net }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Each SRAM clock pin gets a buffer of its own beside the nearest register
# leaf, driven from that leaf's parent net. The pin loads the tree like a
# flip-flop then, and arrives with the registers of that leaf. Hung on a
# leaf directly, its 25 fF slowed the leaf buffer and every branch below it.
set macro_clock_index 0
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf [register_leaves $net_name] {
        set driver [driver_of $leaf]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    set leaf_buffer [$best getInst]
    set parent_net ""
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent_net [$input getNet] }
    }
    set name "clkbuf_sram_$macro_clock_index"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block "clknet_sram_$macro_clock_index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    puts [format "cts: %s/%s on %s beside %s, %.1f um" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $name [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
    incr macro_clock_index
}
global_connect

# ============================================================================
# Scan order by leaf
# ============================================================================

source [file dirname [info script]]/scan_leaves.tcl

# ============================================================================
# Port budgets and repair
# ============================================================================

# The SDC is read again with the tree built, so that the port delays count
# from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
remove_early_hold_buffers

# ============================================================================
# Earlier SRAM clocks
# ============================================================================

# Every SRAM input needs 50 ps of hold at FF, which a flip-flop in the
# facing channel misses through a short wire. Such a macro's clock buffer is
# driven from a net higher in the tree, one level at a time, until its
# inputs meet the hold margin at FF, as long as their setup at SS keeps the
# guard. A macro's own read-to-write paths move with its clock and are left
# out. The output paths gain what the inputs give up. Both clock pins of a
# register file move together. This follows the setup repair, because the
# slack before it reads far below that of the routed layout.
#
# The buffer stays beside its leaf, so a move hangs the whole wire from the
# new net's driver to the buffer on that net, and every register below the
# net arrives later. A move is therefore taken back if it takes the spread
# of register arrivals at SS past sram_skew_limit.
proc macro_input_pins {inst_name} {
    get_pins -of_objects [get_cells $inst_name] -filter "direction == input"
}

# Paths from the macro itself move with its clock and are left out.
proc worst_path_slack {macro pins delay corner} {
    set worst 1e9
    foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner \
                      -group_path_count 2000 -endpoint_path_count 8] {
        set start [get_cells -of_objects [get_property $path startpoint]]
        if {[get_full_name $start] eq [string map {\\ ""} $macro]} continue
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc parent_clock_net {net} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set parent [$input getNet]
    if {[llength [$parent getBTerms]]} { return "" }
    return $parent
}

# Register clock pins below a net of the tree, by their timer names
proc registers_below {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } else {
                lappend pins "[string map {\\[ [ \\] ]} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Arrivals of the registers below a net, read again after a move
proc refresh_arrivals {net} {
    global arrivals_ss register_pins
    foreach name [registers_below $net] {
        if {![dict exists $arrivals_ss $name]} continue
        dict set arrivals_ss $name [clock_arrival [dict get $register_pins $name] clk_core SS]
    }
}

proc move_buffers {buffers net} {
    foreach buffer $buffers {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
    }
    estimate_parasitics -placement
}

set macro_buffers [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macro_buffers [[$iterm getInst] getName] $inst
        }
    }
}

set macro_order {}
dict for {macro buffers} $macro_buffers {
    set pins [macro_input_pins $macro]
    lappend macro_order [list $macro [worst_path_slack $macro $pins min FF] [worst_path_slack $macro $pins max SS]]
}
set macro_order [lsort -real -index 1 $macro_order]

set register_pins [dict create]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] $pin
}
set arrivals_ss [register_arrivals clk_core SS]
set spread_before [arrival_spread $arrivals_ss]
puts [format "cts: register spread at SS before the SRAM moves %.1f ps, limit %.1f ps" $spread_before $sram_skew_limit]

# Each round moves every macro that still misses hold by one level, the
# worst first, so that no macro spends the spread on a third level while
# another has not had its first.
set state [dict create]
foreach entry $macro_order {
    lassign $entry macro hold setup
    dict set state $macro [dict create hold_before $hold setup_before $setup hold $hold setup $setup levels 0 stop ""]
}
set pending [lmap entry $macro_order { lindex $entry 0 }]
while {[llength $pending]} {
    set next {}
    set round [lsort -real -index 1 [lmap macro $pending { list $macro [dict get $state $macro hold] }]]
    foreach macro [lmap entry $round { lindex $entry 0 }] {
        dict with state $macro {}
        if {$hold >= $sram_hold_target || $levels >= $sram_max_levels} continue
        set buffers [dict get $macro_buffers $macro]
        set pins [macro_input_pins $macro]
        set net [[[lindex $buffers 0] findITerm A] getNet]
        set parent [parent_clock_net $net]
        if {$parent eq ""} {
            dict set state $macro stop "top of the tree"
            continue
        }
        set spread [arrival_spread $arrivals_ss]
        set kept $arrivals_ss
        move_buffers $buffers $parent
        refresh_arrivals $parent
        set trial_spread [arrival_spread $arrivals_ss]
        set trial_hold [worst_path_slack $macro $pins min FF]
        set trial_setup [worst_path_slack $macro $pins max SS]
        set stop ""
        if {$trial_setup < $sram_setup_guard} { set stop [format "setup %+.1f ps" $trial_setup] }
        if {$trial_spread > $sram_skew_limit && $trial_spread > $spread} { set stop [format "spread %.1f ps" $trial_spread] }
        if {$stop ne ""} {
            move_buffers $buffers $net
            set arrivals_ss $kept
            dict set state $macro stop $stop
            continue
        }
        dict set state $macro hold $trial_hold
        dict set state $macro setup $trial_setup
        dict set state $macro levels [expr {$levels + 1}]
        lappend next $macro
    }
    set pending $next
}

set sram_moves 0
foreach entry $macro_order {
    set macro [lindex $entry 0]
    dict with state $macro {}
    if {$levels} { incr sram_moves }
    puts [format "cts: sram clock %-40s %d levels up, input hold at FF %+.1f -> %+.1f ps, input setup at SS %+.1f -> %+.1f ps%s" \
        $macro $levels $hold_before $hold $setup_before $setup [expr {$stop eq "" ? "" : ", next level refused at $stop"}]]
}
puts [format "cts: register spread at SS after the SRAM moves %.1f ps" [arrival_spread $arrivals_ss]]
puts "cts: $sram_moves SRAMs clocked earlier"

repair_timing -setup -setup_margin $setup_margin

# The tree moves the clock arrivals, so the named paths are swapped again.
if {[llength $slvt_paths]} {
    swap_slvt_paths $slvt_margin
    repair_timing -setup -setup_margin $setup_margin
}
remove_early_hold_buffers

detailed_placement
check_placement -verbose

write_stage cts

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew -digits 1 > $stage_dir/skew.rpt
write_clock_report $stage_dir/clock.rpt
write_sink_report $stage_dir/sinks.rpt clk_core SS
report_design_area
