# ----------------------------------------------------------------------------
# regions.tcl
# Regions for port flops and unit logic
# ----------------------------------------------------------------------------

# The lane capture and credit flops must sit at the west pins and the
# migration output flops at the east pins, because the port budgets leave
# them only 376 ps (west) and 470 ps (east) of the period. Each group of
# port flops gets an inclusive region, a band along its edge over the span of
# its pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Port flops by connectivity
# ============================================================================

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock]}
}

# Flops whose data pin the port reaches through buffers and inverters.
proc capture_flops {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        }
    }
    return $found
}

# The flop that drives the port through buffers and inverters, if any.
proc launch_flop {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[is_flop $driver]} { return [list $driver] }
        if {![is_repeater $driver]} { return "" }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

# ============================================================================
# Regions
# ============================================================================

# Each entry: name, port pattern, edge.
set port_groups {
    lane0_ports  ha0_*  west
    lane1_ports  ha1_*  west
    mig_ports    mig_*  east
}

set core [$block getCoreArea]
set band [expr {int(round($port_band * $dbu))}]
set margin [expr {int(round($port_band * $dbu))}]

foreach {name pattern edge} $port_groups {
    set flops {}
    set y_low  [$core yMax]
    set y_high [$core yMin]
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set found [capture_flops $bterm]
        } else {
            set found [launch_flop $bterm]
        }
        if {![llength $found]} continue
        lappend flops {*}$found
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set y_low  [expr {min($y_low, [$box yMin])}]
            set y_high [expr {max($y_high, [$box yMax])}]
        }
    }
    set flops [lsort -unique $flops]
    if {![llength $flops]} {
        error "no port flops behind $pattern"
    }

    if {$edge eq "west"} {
        set x0 [$core xMin]
        set x1 [expr {[$core xMin] + $band}]
    } else {
        set x0 [expr {[$core xMax] - $band}]
        set x1 [$core xMax]
    }
    set y0 [expr {max([$core yMin], $y_low - $margin)}]
    set y1 [expr {min([$core yMax], $y_high + $margin)}]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $flops { $group addInst $inst }
    puts [format "port region %s: %d flops, %.1f to %.1f um in y" \
        $name [llength $flops] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

# ============================================================================
# Unit regions
# ============================================================================

# Left alone, the placer pulls the bank logic out of its channels and the
# lane, arbiter and selector logic into the south band, far from the macro
# pins and buses that they serve. Each tracker bank gets an inclusive region
# over its channel between the mouth blockages, and the lanes and the
# arbiter one over the west strip. The east strip holds the selector and the
# histogram banks in its north part, and the demotion unit and resident
# counts in its south part. The placer keeps every other cell out of a
# region, so the logic that feeds only one group joins that group.
proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock]}
}

proc unit_of {inst} {
    global hier_sep
    set name [string map {\\ ""} [$inst getName]]
    set at [string first $hier_sep $name]
    if {$at < 0} { return "" }
    string range $name 0 [expr {$at - 1}]
}

proc data_inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} continue
        lappend nets [$iterm getNet]
    }
    return $nets
}

# Each entry: group, unit patterns, box in core um (x0 x1 y0 y1).
set unit_groups {}
foreach tag $tracker_tags channel [lrange $channels 0 [llength $tracker_tags]-1] {
    set bank [lindex $tag 0]
    lassign $channel x0 x1 y0 y1
    lappend unit_groups tracker${bank}_bank [list u_trk${bank}] \
        [list $x0 $x1 [expr {$y0 + $mouth_depth}] [expr {$y1 - $mouth_depth}]]
}
lappend unit_groups west_units {u_lane0 u_lane1 u_arb} \
    [list $port_band [expr {$west_strip - $macro_halo}] 0.0 $core_h]

# The east strip splits a little below the histogram column. Held in the
# whole strip, the selector spread from end to end and its clear bus ran
# 190 um, and left free, the demotion unit moved to the south band.
set east_x0 [expr {$east_x - $back_gap + $macro_halo}]
set east_x1 [expr {$core_w - $port_band}]
set east_y  [expr {$hist_y - $east_split}]
lappend unit_groups east_units {u_sel gen_hist*} [list $east_x0 $east_x1 $east_y $core_h]
lappend unit_groups south_east_units {u_dem u_res} [list $east_x0 $east_x1 0.0 $east_y]

# The grant decides next to the banks' demotion requests, in the north band
# between the two tracker channels, with the demotion limit and the credit
# count beside it, so that its round trip stays inside the band.
lassign [lindex $channels 0] grant_x0
lassign [lindex $channels 1] - grant_x1 - grant_y0
lappend unit_groups grant_unit {u_grant} [list $grant_x0 $grant_x1 $grant_y0 $core_h]
set register_groups {}

proc group_of {inst} {
    global unit_groups register_groups
    set name [string map {\\ ""} [$inst getName]]
    foreach {group patterns box} $register_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    set unit [unit_of $inst]
    if {$unit eq ""} { return "" }
    foreach {name patterns box} $unit_groups {
        foreach pattern $patterns {
            if {[string match $pattern $unit]} { return $name }
        }
    }
    return "unit:$unit"
}

# Each combinational cell is marked with the group whose registers or
# macros it feeds, or with * where it feeds more than one.
array set feeds {}
foreach inst [$block getInsts] {
    if {![is_sequential $inst]} continue
    set label [group_of $inst]
    if {$label eq ""} continue
    set queue {}
    foreach net [data_inputs $inst] { lappend queue $net $label }
    while {[llength $queue]} {
        set queue [lassign $queue net label]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[is_sequential $driver]} continue
            set key [$driver getName]
            if {[info exists feeds($key)]} {
                if {$feeds($key) eq "*" || $feeds($key) eq $label} continue
                set label "*"
            }
            set feeds($key) $label
            foreach input [data_inputs $driver] { lappend queue $input $label }
        }
    }
}

foreach {name patterns box} [concat $register_groups $unit_groups] {
    lassign $box x0 x1 y0 y1
    set flops {}
    set logic {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        if {[is_flop $inst]} {
            if {[group_of $inst] eq $name} { lappend flops $inst }
        } elseif {[info exists feeds([$inst getName])] && $feeds([$inst getName]) eq $name} {
            lappend logic $inst
        }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {int(round(($core_x + $x0) * $dbu))}] [expr {int(round(($core_y + $y0) * $dbu))}] \
        [expr {int(round(($core_x + $x1) * $dbu))}] [expr {int(round(($core_y + $y1) * $dbu))}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [concat $flops $logic] { $group addInst $inst }
    puts [format "unit region %s: %d flops, %d logic cells, x %.1f to %.1f um, y %.1f to %.1f um" \
        $name [llength $flops] [llength $logic] [expr {$core_x + $x0}] [expr {$core_x + $x1}] \
        [expr {$core_y + $y0}] [expr {$core_y + $y1}]]
}
