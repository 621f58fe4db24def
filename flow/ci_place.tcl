# ----------------------------------------------------------------------------
# ci_place.tcl
# First global placement with constraint and grid checks
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries
read_db $::env(PREVIOUS_DB)

set failures {}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Each object query of the SDC is repeated pattern by pattern while it is
# read, and a pattern that finds nothing is a failure. Queries with other
# options (-of_objects, -filter) are passed on unchecked.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set patterns [lsearch -all -inline -not $args -quiet]
        if {![llength [lsearch -all -inline $patterns -*]]} {
            foreach pattern [concat {*}$patterns] {
                if {![llength [sdc_COMMAND -quiet $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        sdc_COMMAND {*}$args
    }]
}
read_sdc $func_sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename sdc_$command $command
}
foreach entry $unmatched {
    lappend failures "constraint matches nothing: $entry"
}

set_cell_rules
free_scan_enable

# ============================================================================
# Supplies
# ============================================================================

set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    lappend failures "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density

# ============================================================================
# Unconstrained endpoints
# ============================================================================

estimate_parasitics -placement
with_output_to_variable setup_gaps { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
puts $setup_gaps
if {[string trim $setup_gaps] ne ""} {
    lappend failures "check_setup finds gaps in the constraints"
}

report_worst_slack -max -digits 1
write_def $stage_dir/$top.def

foreach failure $failures { puts "ci_place: fail: $failure" }
puts "ci_place: [llength $macros] macros, [llength $unmatched] unmatched patterns, $loose loose supply pins"
if {[llength $failures]} {
    error "ci_place: [llength $failures] failures"
}
puts "ci_place: PASS"
