# ----------------------------------------------------------------------------
# route.tcl
# Global and detailed routing, fill and final reports
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_report.tcl

read_libraries
read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_cell_rules
free_scan_enable

# ============================================================================
# Global route
# ============================================================================

# M8 and M9 carry only the supply grid, so signals and clocks stop at M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# M6 carries the east-west buses over the macro columns, and its straps
# already take a share of its tracks, so it keeps more of the rest.
set_global_routing_layer_adjustment M6 $bus_adjustment

global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[llength $slvt_paths]} {
    swap_slvt_paths $slvt_margin {estimate_parasitics -global_routing}
    repair_timing -setup -setup_margin $setup_margin
}
remove_early_hold_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

repair_antennas -ratio_margin $antenna_margin

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Detailed route
# ============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $stage_dir/drc.rpt \
    -verbose 1

check_antennas -report_file $stage_dir/antenna.rpt

# ============================================================================
# Fill
# ============================================================================

# Every flavour in use needs its own fillers, because a filler continues the
# implant of its neighbours.
set fillers {}
foreach vt $vt_list {
    foreach master $filler_masters {
        lappend fillers [format "%s_ASAP7_75t_%s" $master [string map {VT ""} $vt]]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_stage route

# ============================================================================
# Reports
# ============================================================================

# Extraction replaces the router's patches, so it comes after the stage is
# written.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew -digits 1 > $stage_dir/skew.rpt
write_clock_report $stage_dir/clock.rpt
report_design_area
