# ----------------------------------------------------------------------------
# hold_report.tcl
# Hold slack of every endpoint, with its path's class
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries
read_db $::env(PREVIOUS_DB)
set_cell_rules

set out_file $::env(HOLD_OUT)
set trace_ps $::env(HOLD_TRACE_PS)

# ============================================================================
# Parasitics and constraints
# ============================================================================

set spef_dir [expr {[info exists ::env(HOLD_SPEF_DIR)] ? $::env(HOLD_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
    foreach corner {SS FF} {
        read_spef -corner $corner $spef_dir/$corner.spef
    }
} elseif {[info exists ::env(HOLD_PLACED)]} {
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
if {[info exists ::env(HOLD_PLACED)]} { free_scan_enable }

# ============================================================================
# Endpoints
# ============================================================================

proc is_repeater_cell {name} {
    regexp {^(BUF|INV|HB)} $name
}

# Kind of an endpoint pin: macro input, scan input, data input, latch or port.
proc end_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match fake* $cell]} { return macro }
    if {[string match DLL* $cell] || [string match DHL* $cell]} { return latch }
    if {$name eq "SI"} { return scan }
    if {$name eq "SE"} { return scan_enable }
    return data
}

set out [open $out_file w]
puts $out [join {corner slack_ps endpoint kind end_clock start_clock startpoint logic repeaters hold_buffers} \t]
set traced 0
foreach corner {FF SS} {
    set ends [find_timing_paths -path_delay min -corner $corner -slack_max $trace_ps \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $ends {
        set end_pin [get_property $path_end endpoint]
        set start_pin [get_property $path_end startpoint]
        set logic 0
        set repeaters 0
        set hold_buffers 0
        set seen {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || $pin eq $end_pin || $pin eq $start_pin} continue
            set inst [get_cells -of_objects $pin]
            set inst_name [get_full_name $inst]
            if {$inst_name in $seen} continue
            lappend seen $inst_name
            set cell [get_property $inst ref_name]
            if {[string match hold* $inst_name]} {
                incr hold_buffers
            } elseif {[is_repeater_cell $cell]} {
                incr repeaters
            } else {
                incr logic
            }
        }
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock [get_property $path_end endpoint_clock]
        puts $out [join [list $corner [format %.2f [get_property $path_end slack]] \
            [get_full_name $end_pin] [end_kind $end_pin] \
            [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
            [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
            [get_full_name $start_pin] $logic $repeaters $hold_buffers] \t]
        incr traced
    }
}
close $out
puts "hold_report: $traced endpoints under $trace_ps ps written to $out_file"
