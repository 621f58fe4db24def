# ----------------------------------------------------------------------------
# abstract_route.tcl
# Top-level routes to every signal pin of the abstract
# ----------------------------------------------------------------------------

read_lef $::env(ROUTE_TECH_LEF)
read_lef $::env(ROUTE_LEF)

set report_file $::env(ROUTE_OUT)
file mkdir [file dirname $report_file]

# ============================================================================
# Top design with one instance of the block
# ============================================================================

set db     [ord::get_db]
set tech   [$db getTech]
set master [lindex [[lindex [$db getLibs] end] getMasters] 0]

# The block's pins lie on its own M4 and M5 tracks, 0.048 um apart, so its
# origin must sit on that grid of the top level's tracks.
set origin [expr {416 * 48}]
set chip   [odb::dbChip_create $db $tech]
set block  [odb::dbBlock_create $chip route_top]
$block setDieArea [odb::Rect 0 0 [expr {[$master getWidth] + 2 * $origin}] \
                                 [expr {[$master getHeight] + 2 * $origin}]]

set inst [odb::dbInst_create $block $master u_[$master getName]]
$inst setOrigin $origin $origin
$inst setPlacementStatus FIRM

# ============================================================================
# One net from a top-level pin to each signal pin
# ============================================================================

set pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    incr pins
    set net   [odb::dbNet_create $block net_$pins]
    set bterm [odb::dbBTerm_create $net pin_$pins]
    $bterm setIoType [$mterm getIoType]
    [$inst findITerm [$mterm getName]] connect $net
}

source $::env(ROUTE_TRACKS)
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 1
set_routing_layers -signal M2-M7

# ============================================================================
# Routing
# ============================================================================

global_route
detailed_route -output_drc [file rootname $report_file].drc

set violations [detailed_route_num_drvs]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} { incr unrouted }
}

set report [open $report_file w]
set die [$block getDieArea]
puts $report [format "Block %s at (%.3f, %.3f) um in a die of %.3f by %.3f um" [$master getName] \
    [expr {$origin / 1000.0}] [expr {$origin / 1000.0}] [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
puts $report "Signal pins routed to the die edge: [expr {$pins - $unrouted}] of $pins"
puts $report "Router violations: $violations"
if {$pins == 0 || $unrouted || $violations} {
    puts $report "abstract_route: FAIL, $unrouted of $pins nets unrouted and $violations violations"
    close $report
    error "abstract_route: FAIL, $unrouted of $pins nets unrouted and $violations violations"
}
puts $report "abstract_route: PASS"
close $report
