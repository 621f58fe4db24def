# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Stand-alone constraints of one mode for integration
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

# The project's SDC takes the port budgets from the mean clock arrival of the
# routed tree through a script of the sign-off installation, which the
# integrator does not have. Written back after reading, the constraints hold
# the resolved reference pins and delays, and nothing else is read.
set corner   [lindex $::env(HANDOFF_CORNERS) 0]
set mode_sdc $::env(MODE_SDC)
set out_sdc  $::env(OUT_SDC)

read_libraries [list $corner]
read_db $::env(FINAL_DB)
source $platform_dir/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $mode_sdc

write_sdc -digits 4 $out_sdc
puts "handoff: [file tail $mode_sdc] written to $out_sdc"
