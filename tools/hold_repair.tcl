# ----------------------------------------------------------------------------
# hold_repair.tcl
# Layout tool settings for the hold repair round
# ----------------------------------------------------------------------------

# laypnr's hold repair also pads ends that meet the margin narrowly. A hold
# buffer may go only where an end misses the margin, so that padding is
# turned off here.
proc repair_hold_ends {margin setup_margin} {
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -hold_missed_only
}
