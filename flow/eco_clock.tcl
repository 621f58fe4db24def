# ----------------------------------------------------------------------------
# eco_clock.tcl
# Clock slew and arrival at an ECO's added flops
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_report.tcl

# Slew is judged at TT, as the sign-off clock check does, and arrival at SS.
read_libraries {SS TT}
read_db $::env(FINAL_DB)
set_cell_rules

set block [ord::get_db_block]
set tag   eco_clock

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $func_sdc

# The sign-off limit of clock slew
set slew_limit 60.0

# ============================================================================
# Added flops
# ============================================================================

set added_flops {}
foreach line [split [read [open $::env(ECO_RECORD)]] "\n"] {
    if {![regexp {^\s+added (\S+)} $line -> name]} continue
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} { lappend added_flops $inst }
}
if {![llength $added_flops]} { error "$tag: the record names no added flop" }
# The database escapes the brackets of bus bits, and the timer's names don't.
proc timing_name {inst} {
    string map {\\[ [ \\] ]} [$inst getName]
}
set added_names [dict create]
foreach inst $added_flops { dict set added_names [timing_name $inst] 1 }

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

# The tree's own skew at SS, over the sinks that the ECO left in place
set clock_pins [dict create]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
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
set old_values {}
dict for {name pin} $clock_pins {
    if {[dict exists $added_names [lindex [split $name /] 0]]} continue
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend old_values [arrival_of $name]
}
set old_skew [expr {[tcl::mathfunc::max {*}$old_values] - [tcl::mathfunc::min {*}$old_values]}]

# The limit is the skew of the tree before the ECO, from its own clock report.
set tree_skew ""
foreach line [split [read [open $::env(TREE_REPORT)]] "\n"] {
    if {[lrange $line 0 1] eq {clk_core SS} && [llength $line] == 7} { set tree_skew [lindex $line 6] }
}
if {$tree_skew eq ""} { error "$tag: no clk_core SS row in $::env(TREE_REPORT)" }

# Partners are the registers and memories that launch into an added flop's
# data pin or capture from its output.
proc partner_clock_pins {inst} {
    global clock_pins
    set ends {}
    set data [get_pins -quiet [$inst getName]/D]
    if {[llength $data]} {
        foreach pin [get_fanin -to $data -startpoints_only -flat] {
            if {![get_property $pin is_port]} { lappend ends $pin }
        }
    }
    foreach out {Q QN} {
        set output [get_pins -quiet [$inst getName]/$out]
        if {![llength $output]} continue
        foreach pin [get_fanout -from $output -endpoints_only -flat] {
            if {![get_property $pin is_port]} { lappend ends $pin }
        }
    }
    set partners [dict create]
    foreach pin $ends {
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

set out [open $stage_dir/clock_sinks.rpt w]
puts $out [format "%-44s %8s %10s %8s %10s  %s" added_flop slew_tt arrival_ss partners offset_ps worst_partner]
set worst_slew 0.0
set worst_offset 0.0
set failures 0
set low 1e30
set high -1e30
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added_flops] {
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
    if {$slew > $slew_limit || abs($offset) > $tree_skew || ![llength $partners]} { incr failures }
    puts $out [format "%-44s %8.1f %10.1f %8d %+10.1f  %s" [timing_name $inst] $slew $arrival [llength $partners] $offset $partner]
}
close $out

puts [format "%s: %d added flops, clock slew at TT up to %.1f ps (limit %.1f)" $tag [llength $added_flops] $worst_slew $slew_limit]
puts [format "%s: arrival at SS %.1f to %.1f ps, up to %+.1f ps from their data partners (limit the tree's own skew, %.1f ps)" \
    $tag $low $high $worst_offset $tree_skew]
puts [format "%s: skew of the other sinks at SS %.1f ps" $tag $old_skew]
if {$failures} { error "$tag: $failures added flops beyond the limits, see $stage_dir/clock_sinks.rpt" }
puts "$tag: every added flop within the limits"
