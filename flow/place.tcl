# ----------------------------------------------------------------------------
# place.tcl
# Repair and legalization after the spare cells
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries
read_db $::env(PREVIOUS_DB)
read_sdc $func_sdc
set_cell_rules

free_scan_enable

# The floorplan's regions steer global placement only. Legalization keeps
# every other cell out of a region, and would push repair buffers far from
# the port and bank flops that they serve.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

# Paths that the RTL cannot shorten go to SLVT, and the repair runs again
# on what is left of them.
if {[llength $slvt_paths]} {
    swap_slvt_paths $slvt_margin
    repair_timing -setup -setup_margin $setup_margin
}
remove_early_hold_buffers

detailed_placement
improve_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

set report_dir $stage_dir
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area

write_stage place
