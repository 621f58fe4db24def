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

file mkdir $stage_dir

set out [open $stage_dir/groups.tsv w]
puts $out "group\tkind\tregion\tx_um\ty_um\tcells\tbuffers"
foreach group $groups {
    lassign $group name kind region cx cy cells buffers
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%d\t%d" $name $kind $region [um $cx] [um $cy] $cells $buffers]
}
close $out

set out [open $stage_dir/areas.tsv w]
puts $out "area\tkind\tx0_um\ty0_um\tx1_um\ty1_um"
foreach area $areas {
    lassign $area name kind x0 y0 x1 y1
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $kind [um $x0] [um $y0] [um $x1] [um $y1]]
}
close $out

set out [open $stage_dir/regions.tsv w]
puts $out "region\tx0_um\ty0_um\tx1_um\ty1_um"
foreach entry $unit_regions {
    lassign $entry name x0 y0 x1 y1
    puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [um $x0] [um $y0] [um $x1] [um $y1]]
}
close $out

write_stage spares
