# ----------------------------------------------------------------------------
# clock_report.tcl
# Register clock arrivals and port flop offsets
# ----------------------------------------------------------------------------

# Clock arrival of a register clock pin at one corner, midway between early
# and late, or "" where the clock does not reach it.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Clock arrivals at one corner of the edge-triggered registers of a clock,
# SRAMs left out, as a dict from the timer's pin name to the arrival.
proc register_arrivals {clock corner} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} { dict set arrivals [get_full_name $pin] $arrival }
    }
    return $arrivals
}

proc arrival_spread {arrivals} {
    set values [dict values $arrivals]
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Flops on the paths of the port budgets: those that capture from an input
# port or launch to an output port of a budgeted interface.
proc port_flops {patterns} {
    set inputs  [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    set cells {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only] {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only] {
            if {[get_property $pin is_port]} continue
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    lsort -unique $cells
}

proc write_clock_report {file_name} {
    set port_cells [port_flops {ha* mig_* reg_*}]
    set out [open $file_name w]
    puts $out [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks mean_ps min_ps max_ps skew_ps]

    set offsets {}
    foreach clock [lmap object [all_clocks] { get_name $object }] {
        foreach scene [sta::scenes] {
            set corner [$scene name]
            set arrivals [register_arrivals $clock $corner]
            if {![dict size $arrivals]} {
                puts $out [format "%-10s %-6s %7d" $clock $corner 0]
                continue
            }
            set values [dict values $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $out [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" \
                $clock $corner [llength $values] $mean $low $high [expr {$high - $low}]]
            dict for {pin arrival} $arrivals {
                set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
                if {$cell in $port_cells} {
                    lappend offsets [list $pin $clock $corner $arrival [expr {$arrival - $mean}]]
                }
            }
        }
    }

    puts $out ""
    puts $out [format "%-60s %-10s %-6s %11s %10s" port_flop_pin clock corner arrival_ps offset_ps]
    foreach entry [lsort -real -index 4 $offsets] {
        lassign $entry pin clock corner arrival offset
        puts $out [format "%-60s %-10s %-6s %11.1f %+10.1f" $pin $clock $corner $arrival $offset]
    }
    close $out
    puts "clock report: [llength $port_cells] port flops, written to $file_name"
}

# The earliest and latest register sinks of a clock at one corner, each with
# the buffers and gates of its clock path, leaf first.
proc write_sink_report {file_name clock corner {count 25}} {
    set block [ord::get_db_block]
    set arrivals [register_arrivals $clock $corner]
    set order [lsort -real -stride 2 -index 1 $arrivals]
    set total [expr {[llength $order] / 2}]
    if {!$total} { error "sink report: $clock reaches no register at $corner" }
    set out [open $file_name w]
    puts $out [format "%-8s %-56s %10s  %s" rank register_pin arrival_ps clock_path]
    set ranks {}
    for {set rank 0} {$rank < $total} {incr rank} {
        if {$rank < $count || $rank >= $total - $count} { lappend ranks $rank }
    }
    foreach rank $ranks {
        lassign [lrange $order [expr {2 * $rank}] [expr {2 * $rank + 1}]] pin arrival
        set at [string last / $pin]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$at - 1}]]]]
        set path {}
        if {$inst ne "NULL"} {
            set net [[$inst findITerm [string range $pin [expr {$at + 1}] end]] getNet]
            while {$net ne "NULL" && [llength $path] < 32} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                }
                if {$driver eq ""} break
                lappend path [$driver getName]
                set input [$driver findITerm A]
                if {$input eq "NULL"} { set input [$driver findITerm CLK] }
                if {$input eq "NULL"} break
                set net [$input getNet]
            }
        }
        set label [expr {$rank < $count ? "early" : "late"}]
        puts $out [format "%-8s %-56s %10.1f  %s" "$label[expr {$rank + 1}]" $pin $arrival [join $path " "]]
    }
    close $out
    puts [format "sink report: %d %s sinks at %s, %.1f to %.1f ps, written to %s" $total $clock $corner \
        [lindex $order 1] [lindex $order end] $file_name]
}
