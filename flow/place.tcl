# ----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries
read_db $::env(PREVIOUS_DB)
read_sdc $func_sdc
set_cell_rules

# The flow leaves scan_en free, so that it gets a buffer tree and the shift
# paths get repaired. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0 [get_ports scan_en]

# ============================================================================
# First placement and scan chains
# ============================================================================

global_placement -timing_driven -density $place_density

source [file dirname [info script]]/scan_stitch.tcl

global_placement -incremental -timing_driven -density $place_density

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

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
