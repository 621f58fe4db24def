# ----------------------------------------------------------------------------
# power_clock_pins.tcl
# Flip-flop power with and without data activity
# ----------------------------------------------------------------------------

if {[catch {

# ============================================================================
# Design
# ============================================================================

foreach lef $::env(POWER_GROUPS_LEF) { read_lef $lef }
foreach lib $::env(POWER_GROUPS_LIBERTY) { read_liberty $lib }
read_def $::env(POWER_GROUPS_DEF)
read_spef $::env(POWER_GROUPS_SPEF)

# ============================================================================
# Activity
# ============================================================================

# The table gives transitions per second, and -density counts them per unit
# of time, so the unit is fixed here.
set_cmd_units -time ns

set input [open $::env(POWER_GROUPS_ACTIVITY)]
while {[gets $input line] >= 0} {
    lassign [split $line " "] kind name density duty
    set activity($kind,$name) [list [expr {$density * 1e-9}] $duty]
}
close $input

set pins [get_pins -hierarchical *]
set annotated 0
foreach pin $pins {
    set key pin,[string map {\\ {}} [get_full_name $pin]]
    if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set key port,[string map {\\ {}} [get_full_name $port]]
    if {[info exists activity($key)] && [get_property $port direction] eq "input"} {
        lassign $activity($key) density duty
        set_power_activity -input_ports $port -density $density -duty $duty
        incr annotated
    }
}
puts "power_clock_pins: activity on $annotated pins and ports"

# ============================================================================
# Flip-flops
# ============================================================================

set input [open $::env(POWER_GROUPS_FLOPS)]
while {[gets $input line] >= 0} { set wanted($line) 1 }
close $input

set flops {}
foreach cell [get_cells *] {
    if {[info exists wanted([string map {\\ {}} [get_full_name $cell]])]} { lappend flops $cell }
}
report_power -instances $flops -digits 9 -format json > $::env(POWER_GROUPS_REAL)

# ============================================================================
# Data held
# ============================================================================

# Each data and output pin keeps its duty, because the clock pin's tables
# depend on the state of the others.
set input [open $::env(POWER_GROUPS_HELD)]
while {[gets $input line] >= 0} {
    lassign [split $line " "] name duty
    set held($name) $duty
}
close $input

set count 0
foreach pin $pins {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[info exists held($name)]} {
        set_power_activity -pins $pin -density 0 -duty $held($name)
        incr count
    }
}
report_power -instances $flops -digits 9 -format json > $::env(POWER_GROUPS_IDLE)

puts "power_clock_pins: [llength $flops] flops, $count pins held"

} message]} {
    puts "power_clock_pins: error: $message"
    exit 1
}
