# ----------------------------------------------------------------------------
# bus_plan.tcl
# Worst slow-corner slack through each bus
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/settings.tcl

read_libraries SS
read_def $::env(BUS_PLAN_DEF)
set ::clock_tree_built 1
read_sdc $func_sdc

# ============================================================================
# Parasitics
# ============================================================================

# The hand-off SPEF when it belongs to this layout, else extraction of the
# routed wires, as the flow does after routing.
if {[info exists ::env(BUS_PLAN_SPEF)]} {
    read_spef $::env(BUS_PLAN_SPEF)
    set parasitics "SPEF [file tail $::env(BUS_PLAN_SPEF)]"
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
}
report_worst_slack -max -digits 1

# ============================================================================
# Buses
# ============================================================================

set out [open $::env(BUS_PLAN_SLACK) w]
puts $out "parasitics $parasitics"

set bus  {}
set from {}
set thru {}
set to   {}
set input [open $::env(BUS_PLAN_PATHS)]
while {[gets $input line] >= 0} {
    set key   [lindex $line 0]
    set names [lrange [split $line " "] 1 end]
    switch -- $key {
        bus     { set bus [lindex $names 0] }
        from    { set from [get_cells -quiet $names] }
        through { set thru [get_nets -quiet $names] }
        to {
            set to [get_cells -quiet $names]
            set paths [find_timing_paths -from $from -through $thru -to $to \
                           -path_delay max -group_path_count 1]
            if {[llength $paths] == 0} {
                puts $out "$bus unconstrained"
                continue
            }
            set worst [lindex $paths 0]
            foreach path $paths {
                if {[get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            puts $out [format "%s %.1f %s %s" $bus [get_property $worst slack] \
                           [get_full_name [get_property $worst startpoint]] \
                           [get_full_name [get_property $worst endpoint]]]
        }
    }
}
close $input
close $out
