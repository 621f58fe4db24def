# ----------------------------------------------------------------------------
# eco_repair.tcl
# Layout tool settings for the ECO's repair rounds
# ----------------------------------------------------------------------------

# laypnr's hold repair also pads ends that meet the margin narrowly. An ECO
# may add a hold buffer only where an end misses the margin, so that
# padding is turned off here.
proc repair_hold_ends {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
