# ----------------------------------------------------------------------------
# global_place.tcl
# Global placement and scan stitching
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries
read_db $::env(PREVIOUS_DB)
read_sdc $func_sdc
set_cell_rules

free_scan_enable

global_placement -timing_driven -density $place_density

source [file dirname [info script]]/scan_stitch.tcl

global_placement -incremental -timing_driven -density $place_density

write_stage global
