# ----------------------------------------------------------------------------
# gate_clock.tcl
# Clock arrival of gated flops against their feeders
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_report.tcl

# Slew is judged at TT, as the sign-off clock check does, and arrival at SS.
read_libraries {SS TT}
read_db $::env(FINAL_DB)
set_cell_rules

set block [ord::get_db_block]
set tag   gate_clock

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $func_sdc

# The sign-off limit of clock slew
set slew_limit 60.0

# ============================================================================
# Gated flops
# ============================================================================

# A flop is gated where its clock pin reaches the clock port through a clock
# gate, past any buffers of the tree.
proc gate_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set gated_flops {}
set gate_of [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set gate [gate_behind $clock]
    if {$gate eq ""} continue
    lappend gated_flops $inst
    dict set gate_of [$inst getName] $gate
}
if {![llength $gated_flops]} { error "$tag: no flop behind a clock gate" }
# The database escapes the brackets of bus bits, and the timer's names don't.
proc timing_name {inst} {
    string map {\\[ [ \\] ]} [$inst getName]
}
set gated_names [dict create]
foreach inst $gated_flops { dict set gated_names [timing_name $inst] 1 }

proc late_slew {pin scene} {
    with_output_to_variable text {report_slews -scene $scene $pin}
    if {[scan [lindex [split [string trim $text] "\n"] 0] "%s ^ %f:%f v %f:%f" name rise_min rise_max fall_min fall_max] != 5} {
        error "eco_clock: no slew for $pin: $text"
    }
    expr {max($rise_max, $fall_max)}
}

# ============================================================================
# Arrivals
# ============================================================================

# The skew at SS of the sinks that no gate clocks
set clock_pins [dict create]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
# Lockup latches behind a gate are no edge-triggered sinks of the tree.
set gated_flops [lmap inst $gated_flops {
    if {![dict exists $clock_pins "[timing_name $inst]/CLK"]} continue
    set inst
}]
set arrivals [dict create]
proc arrival_of {name} {
    global arrivals clock_pins
    if {![dict exists $arrivals $name]} {
        set value [clock_arrival [dict get $clock_pins $name] clk_core SS]
        if {$value eq ""} { error "eco_clock: clk_core does not reach $name" }
        dict set arrivals $name $value
    }
    dict get $arrivals $name
}
set free_values {}
dict for {name pin} $clock_pins {
    if {[dict exists $gated_names [lindex [split $name /] 0]]} continue
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend free_values [arrival_of $name]
}
set tree_skew [expr {[tcl::mathfunc::max {*}$free_values] - [tcl::mathfunc::min {*}$free_values]}]

# Feeders are the flip-flops that launch into a gated flop's data pin. An
# SRAM is left out, because its clock stands earlier on purpose and its
# clock-to-output holds its paths.
proc partner_clock_pins {inst} {
    global clock_pins
    set ends {}
    set data [get_pins -quiet [$inst getName]/D]
    if {[llength $data]} {
        foreach pin [get_fanin -to $data -startpoints_only -flat] {
            if {![get_property $pin is_port]} { lappend ends $pin }
        }
    }
    set partners [dict create]
    foreach pin $ends {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
            set name [get_full_name $clock_pin]
            if {[dict exists $clock_pins $name] && $name ne "[timing_name $inst]/CLK"} { dict set partners $name 1 }
        }
    }
    dict keys $partners
}

# ============================================================================
# Report
# ============================================================================

set out [open $stage_dir/gate_clock.rpt w]
puts $out [format "%-52s %-36s %8s %10s %8s %10s  %s" gated_flop gate slew_tt arrival_ss feeders offset_ps worst_feeder]
set worst_slew 0.0
set worst_offset 0.0
set failures 0
set low 1e30
set high -1e30
set unfed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gated_flops] {
    set clock_pin "[timing_name $inst]/CLK"
    set slew [late_slew [dict get $clock_pins $clock_pin] TT]
    set arrival [arrival_of $clock_pin]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set partners [partner_clock_pins $inst]
    set offset 0.0
    set partner -
    foreach name $partners {
        set d [expr {$arrival - [arrival_of $name]}]
        if {abs($d) > abs($offset)} {
            set offset $d
            set partner $name
        }
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {abs($offset) > abs($worst_offset)} { set worst_offset $offset }
    # A flop that only ports or constants feed has nothing to be skewed to.
    if {![llength $partners]} { incr unfed }
    if {$slew > $slew_limit || abs($offset) > $tree_skew} { incr failures }
    puts $out [format "%-52s %-36s %8.1f %10.1f %8d %+10.1f  %s" [timing_name $inst] [dict get $gate_of [$inst getName]] \
        $slew $arrival [llength $partners] $offset $partner]
}
close $out

puts [format "%s: %d gated flops behind %d gates, %d fed by no register, clock slew at TT up to %.1f ps (limit %.1f)" \
    $tag [llength $gated_flops] [llength [lsort -unique [dict values $gate_of]]] $unfed $worst_slew $slew_limit]
puts [format "%s: arrival at SS %.1f to %.1f ps, up to %+.1f ps from their feeders (limit the skew of the ungated sinks, %.1f ps)" \
    $tag $low $high $worst_offset $tree_skew]
if {$failures} { error "$tag: $failures gated flops beyond the limits, see $stage_dir/gate_clock.rpt" }
puts "$tag: every gated flop within the limits"
