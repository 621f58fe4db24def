# ----------------------------------------------------------------------------
# ci_place.tcl
# First global placement with constraint and grid checks
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries
read_db $::env(PREVIOUS_DB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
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

proc loose_supply_pins {block} {
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $loose
}

set loose [loose_supply_pins $block]
foreach pin [lrange $loose 0 9] {
    puts "ci_place: supply pin on no net: $pin"
}
if {[llength $loose]} {
    lappend failures "[llength $loose] supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# ============================================================================
# Macros
# ============================================================================

# Origins must stay on the floorplan's macro grid, where rows and the M4 and
# M5 tracks meet, and only orientations that keep pins on those tracks pass.
set core     [$block getCoreArea]
set grid_x   [expr {round($macro_grid_x * $dbu)}]
set grid_y   [expr {round($macro_grid_y * $dbu)}]
set macros   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {$x % $grid_x || $y % $grid_y} {
        lappend failures "macro $name at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) is off the macro grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name is turned [$inst getOrient]"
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

# Spare cells and revision cells, as the spare stage places them
source [file dirname [info script]]/spare_cells.tcl

# Buffers that placement adds join the supply nets by the grid's rules.
global_connect
set loose_after [loose_supply_pins $block]
if {[llength $loose_after]} {
    lappend failures "[llength $loose_after] supply pins are on no net after placement"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# The scan chains are stitched only after this placement, so a scan input
# that is on no net yet is not counted. Every other endpoint must be timed.
estimate_parasitics -placement
with_output_to_variable endpoint_report { check_setup -verbose -unconstrained_endpoints }
set unstitched 0
set unconstrained {}
foreach line [split $endpoint_report "\n"] {
    if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && $pin_name eq "SI" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr unstitched
        continue
    }
    lappend unconstrained "$inst_name/$pin_name"
}
foreach line [split $endpoint_report "\n"] {
    if {[regexp {^\s+([^/\s]+)$} $line -> port_name]} {
        lappend unconstrained $port_name
    }
}
foreach endpoint [lrange $unconstrained 0 19] {
    puts "ci_place: unconstrained endpoint: $endpoint"
}
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# Spare flip-flops have their clock pin on their group's tie net, on
# purpose, so their clock pins are the only unclocked pins allowed. Every
# other line of the report fails.
with_output_to_variable clock_report { check_setup -verbose -no_clock -loops -generated_clocks }
set spare_clock_pins 0
set clock_faults {}
foreach line [split $clock_report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s+spare_g\d+_dff_\d+/CLK$} $line]} {
        incr spare_clock_pins
    } elseif {![regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
        lappend clock_faults $line
    }
}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_dff_\d+$} [$inst getName]]} { incr spare_flops }
}
if {[llength $clock_faults] || $spare_clock_pins != $spare_flops} {
    puts $clock_report
    lappend failures "check_setup finds unclocked registers, loops or stray generated clocks"
}
puts "ci_place: $spare_clock_pins spare flip-flop clock pins on their tie nets"
if {[regexp {There (is|are) (\d+) unclocked} $clock_report -> - listed] && $listed != $spare_clock_pins} {
    lappend failures "check_setup counts $listed unclocked pins, $spare_clock_pins of them spare"
}

# ============================================================================
# Placed DEF
# ============================================================================

report_worst_slack -max -digits 1
file mkdir $stage_dir
write_def $stage_dir/$top.def
write_spare_tables $stage_dir

foreach failure $failures { puts "ci_place: fail: $failure" }
puts "ci_place: [llength $macros] macros, [llength $unmatched] unmatched patterns,\
    [llength $loose] loose supply pins, [llength $unconstrained] unconstrained endpoints,\
    $unstitched scan inputs not yet stitched"
if {[llength $failures]} {
    error "ci_place: [llength $failures] failures"
}
puts "ci_place: PASS"
