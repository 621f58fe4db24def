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

write_timing_model -library_name ${top}_$corner $out_dir/$top.$corner.lib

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
# Views that do not depend on the corner
# ============================================================================

if {$corner eq [lindex $::env(HANDOFF_CORNERS) 0]} {
    write_abstract_lef $out_dir/$top.lef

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
