# ----------------------------------------------------------------------------
# handoff.tcl
# Hand-off views of the routed block at one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

# A session loads one corner only. With two loaded, the fast timing model
# took the slow clock-to-output and hid hold misses at the top level.
set corner  $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_libraries [list $corner]
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
source $platform_dir/setRC.tcl

# ============================================================================
# Parasitics
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$top.$corner.spef
read_spef $out_dir/$top.$corner.spef

# ============================================================================
# Timing model
# ============================================================================

# The tool leaves the derates out of the delay arcs, and a later step
# applies them, so this model is the raw one.
file mkdir $out_dir/raw
write_timing_model -library_name ${top}_$corner $out_dir/raw/$top.$corner.lib

# ============================================================================
# Timing of the block
# ============================================================================

# The mission-mode constraints as signed off, drivers included.
read_sdc $func_sdc
report_worst_slack -max -digits 1  > $out_dir/timing.$corner.rpt
report_worst_slack -min -digits 1 >> $out_dir/timing.$corner.rpt
report_tns -digits 1              >> $out_dir/timing.$corner.rpt
report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -digits 1 >> $out_dir/timing.$corner.rpt

# ============================================================================
# Port timing for the model comparison
# ============================================================================

# Each clock pin's arrival and transition after its driver, early and late,
# as the first and second clock line of a path inside that clock.
proc clock_pin_times {clock} {
    with_output_to_variable text {
        report_checks -from [get_clocks $clock] -to [get_clocks $clock] -path_delay max \
            -format full_clock_expanded -fields {slew} -digits 3
    }
    set found [regexp -all -inline -line "^\\s+(\\S+)\\s+(\\S+)\\s+(\\S+) \\^ $clock \\(in\\)$" $text]
    if {[llength $found] != 8} {
        error "port timing: no launch and capture path of $clock at its pin"
    }
    lassign $found - late_slew - late_time - early_slew - capture_time
    set early_time [expr {$capture_time - [get_property [get_clocks $clock] period]}]
    list [format %.3f $early_time] $late_time $early_slew $late_slew
}

# Arrival at an input after its driver, from the worst path of one edge.
proc input_arrival {port side edge} {
    set path [find_timing_paths -${edge}_from $port -path_delay $side]
    if {$path eq ""} { return none }
    format %.3f [get_property [lindex [get_property $path points] 0] arrival]
}

proc port_value {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value]} { return none }
    format %.3f $value
}

set port_file [open $out_dir/ports.$corner.tsv w]
puts $port_file "# Port timing of the routed block at $corner, in ps, with the mission-mode constraints"
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $port_file [join [concat clock $name [get_property $clock period] [clock_pin_times $name]] \t]
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set credited {}
foreach port [concat $inputs $outputs] {
    dict set credited [get_full_name $port] [list [port_value $port slack_max] [port_value $port slack_min]]
}

# Reconvergence credit off: the model cannot carry the common clock path
# between a port's register and the reference register of its budget.
set sta_crpr_enabled 0
foreach port $inputs {
    set name [get_full_name $port]
    set values {}
    foreach side {max min} { foreach edge {rise fall} { lappend values [input_arrival $port $side $edge] } }
    foreach side {max min} { foreach edge {rise fall} { lappend values [port_value $port slew_${side}_$edge] } }
    lappend values {*}[dict get $credited $name] [port_value $port slack_max] [port_value $port slack_min]
    puts $port_file [join [concat input $name $values] \t]
}
foreach port $outputs {
    set name [get_full_name $port]
    set values {}
    foreach side {max min} { foreach edge {rise fall} { lappend values [port_value $port required_${side}_$edge] } }
    lappend values {*}[dict get $credited $name] [port_value $port slack_max] [port_value $port slack_min]
    puts $port_file [join [concat output $name $values] \t]
}
set sta_crpr_enabled 1
close $port_file

# ============================================================================
# Views that do not depend on the corner
# ============================================================================

if {$corner eq [lindex $::env(HANDOFF_CORNERS) 0]} {
    write_abstract_lef $out_dir/raw/$top.lef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out_dir/$top.v
}
