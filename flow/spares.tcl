# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups and revision cells after global placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries
read_db $::env(PREVIOUS_DB)

source [file dirname [info script]]/spare_cells.tcl

# ============================================================================
# Reports
# ============================================================================

write_spare_tables $stage_dir

write_stage spares
