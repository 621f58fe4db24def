# ----------------------------------------------------------------------------
# spare_cells.tcl
# Spare cell groups and revision cells, placed by query
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc dbu_of {value} {
    global dbu
    expr {int(round($value * $dbu))}
}

# ============================================================================
# Keep-outs and rows
# ============================================================================

# Macros with their halos and every placement blockage, soft ones included,
# since the soft blockages hold the channel mouths open for the bank buses.
set keepouts {}
set macro_boxes {}
set halo [dbu_of $macro_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
    lappend keepouts $entry
    lappend macro_boxes $entry
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
}

proc box_free {x0 y0 x1 y1} {
    global keepouts core
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    foreach box $keepouts {
        lassign $box k0 l0 k1 l1
        if {$x0 < $k1 && $k0 < $x1 && $y0 < $l1 && $l0 < $y1} { return 0 }
    }
    return 1
}

# Row segments by origin y, each with its x span and orientation.
set row_height [dbu_of $row_height]
set site_step  [dbu_of $site_width]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Fixed standard cells (taps and earlier spares) by row, as x spans.
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# The row segment under x0..x1 at row y, or "".
proc row_at {y x0 x1} {
    global rows
    if {![dict exists $rows $y]} { return "" }
    foreach segment [dict get $rows $y] {
        lassign $segment s0 s1 orient
        if {$x0 >= $s0 && $x1 <= $s1} { return $segment }
    }
    return ""
}

proc span_taken {y x0 x1} {
    global taken
    if {![dict exists $taken $y]} { return 0 }
    foreach span [dict get $taken $y] {
        lassign $span t0 t1
        if {$x0 < $t1 && $t0 < $x1} { return 1 }
    }
    return 0
}

# ============================================================================
# Group footprint
# ============================================================================

# The mix in placement order, packed into rows no wider than
# spare_group_width, so that a group is a compact block of a few rows.
set spare_cells {}
foreach {kind cell count} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} { error "spare master ${cell}_ASAP7_75t_$spare_vt not found" }
    for {set index 1} {$index <= $count} {incr index} {
        lappend spare_cells [list ${kind}_$index $master]
    }
}
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_vt]
if {$tie_master eq "NULL"} { error "spare tie master ${spare_tie}_ASAP7_75t_$spare_vt not found" }
lappend spare_cells [list tie_1 $tie_master]

proc pack_rows {cells width_limit} {
    set packed {}
    set row {}
    set width 0
    foreach cell $cells {
        set cell_width [[lindex $cell 1] getWidth]
        if {[llength $row] && $width + $cell_width > $width_limit} {
            lappend packed $row
            set row {}
            set width 0
        }
        lappend row $cell
        incr width $cell_width
    }
    if {[llength $row]} { lappend packed $row }
    return $packed
}

set group_rows  [pack_rows $spare_cells [dbu_of $spare_group_width]]
set group_width 0
foreach row $group_rows {
    set width 0
    foreach cell $row { incr width [[lindex $cell 1] getWidth] }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# Cell places for a block of rows whose lower left corner is near x, y, or
# "" where the rows, keep-outs or fixed cells leave no room. Each row steps
# over fixed cells within a slack of a few sites.
proc fit_rows {packed x y} {
    global core row_height site_step
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_step) * $site_step}]
    set y [expr {[$core yMin] + int(double($y - [$core yMin]) / $row_height) * $row_height}]
    set slack [expr {8 * $site_step}]
    set places {}
    set right $x
    foreach row $packed {
        set width 0
        foreach cell $row { incr width [[lindex $cell 1] getWidth] }
        set segment [row_at $y $x [expr {$x + $width + $slack}]]
        if {$segment eq ""} { return "" }
        set orient [lindex $segment 2]
        set at $x
        foreach cell $row {
            set cell_width [[lindex $cell 1] getWidth]
            set tries 0
            while {[span_taken $y $at [expr {$at + $cell_width}]]} {
                incr at $site_step
                if {[incr tries] > 8} { return "" }
            }
            if {[row_at $y $at [expr {$at + $cell_width}]] eq ""} { return "" }
            lappend places [list $cell $at $y $orient]
            incr at $cell_width
        }
        set right [expr {max($right, $at)}]
        incr y $row_height
    }
    if {![box_free $x [lindex [lindex $places 0] 2] $right $y]} { return "" }
    return $places
}

# The nearest fit to a centre point, searched outwards on the mesh.
proc fit_near {packed cx cy width height reach} {
    global mesh_step
    set steps [expr {int(ceil(double($reach) / $mesh_step))}]
    set offsets {}
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
            set distance [expr {hypot($i, $j) * $mesh_step}]
            if {$distance <= $reach} { lappend offsets [list $distance $i $j] }
        }
    }
    foreach offset [lsort -real -index 0 $offsets] {
        lassign $offset distance i j
        set x [expr {int($cx + $i * $mesh_step - $width / 2)}]
        set y [expr {int($cy + $j * $mesh_step - $height / 2)}]
        set places [fit_rows $packed $x $y]
        if {$places ne ""} { return $places }
    }
    return ""
}

# ============================================================================
# Group placement
# ============================================================================

set groups {}
set group_index 0

proc place_group {kind region cx cy reach} {
    global block group_rows group_width group_height groups group_index taken
    set places [fit_near $group_rows $cx $cy $group_width $group_height $reach]
    if {$places eq ""} { return "" }
    incr group_index
    set group [format "spare_g%03d" $group_index]
    set low [odb::dbNet_create $block ${group}_low]
    set tie ""
    set loads {}
    set x0 ""; set y0 ""; set x1 ""; set y1 ""
    set buffers 0
    foreach place $places {
        lassign $place cell x y orient
        lassign $cell name master
        set inst [odb::dbInst_create $block $master ${group}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        dict lappend taken $y [list [$box xMin] [$box xMax]]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        if {[regexp {^BUF} [$master getName]]} { incr buffers }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { lappend loads $iterm }
            if {[$mterm getIoType] eq "OUTPUT" && [string match tie_* $name]} {
                $iterm connect $low
            }
        }
    }
    foreach iterm $loads { $iterm connect $low }
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    lappend groups [list $group $kind $region $centre_x $centre_y [llength $places] $buffers]
    return [list $centre_x $centre_y]
}

# ============================================================================
# Mesh of the standard-cell area
# ============================================================================

# Mesh points at the centres of free squares stand for the logic cells'
# places; each keeps its distance to the nearest group.
set mesh_step [dbu_of $spare_mesh]
set mesh {}
for {set x [expr {[$core xMin] + $mesh_step / 2}]} {$x < [$core xMax]} {incr x $mesh_step} {
    for {set y [expr {[$core yMin] + $mesh_step / 2}]} {$y < [$core yMax]} {incr y $mesh_step} {
        if {[box_free [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]]} {
            lappend mesh [list $x $y]
        }
    }
}
set nearest [lrepeat [llength $mesh] 1e12]

proc mark_group {cx cy} {
    global mesh nearest
    set index 0
    foreach point $mesh {
        lassign $point x y
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < [lindex $nearest $index]} { lset nearest $index $distance }
        incr index
    }
}

# ============================================================================
# Areas: channels, strips and bands
# ============================================================================

# Channels and strips are the gaps between macro columns over the full core
# height. Bands are the gaps above and below runs of two or more columns.
proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span s0 s1
        if {[llength $merged] && $s0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $s1)}]
        } else {
            lappend merged [list $s0 $s1]
        }
    }
    return $merged
}

set columns [merge_spans [lmap box $macro_boxes {list [lindex $box 0] [lindex $box 2]}]]
set min_area [dbu_of $spare_min_area]
set areas {}
set edges [concat [list [list [$core xMin] [$core xMin]]] $columns [list [list [$core xMax] [$core xMax]]]]
for {set index 0} {$index + 1 < [llength $edges]} {incr index} {
    set x0 [lindex $edges $index 1]
    set x1 [lindex [lindex $edges [expr {$index + 1}]] 0]
    if {$x1 - $x0 < $min_area} continue
    set kind [expr {$index == 0 || $index + 2 == [llength $edges] ? "strip" : "channel"}]
    lappend areas [list "${kind}_[llength $areas]" $kind $x0 [$core yMin] $x1 [$core yMax]]
}

# Free height at the top and bottom of each column.
set column_gaps {}
foreach column $columns {
    lassign $column c0 c1
    set low  [$core yMax]
    set high [$core yMin]
    foreach box $macro_boxes {
        lassign $box k0 l0 k1 l1
        if {$k0 >= $c1 || $k1 <= $c0} continue
        set low  [expr {min($low, $l0)}]
        set high [expr {max($high, $l1)}]
    }
    lappend column_gaps [list $c0 $c1 [$core yMin] $low $high [$core yMax]]
}
foreach side {south north} {
    set run {}
    foreach gap [concat $column_gaps [list {}]] {
        if {[llength $gap]} {
            lassign $gap c0 c1 b0 b1 t0 t1
            set span [expr {$side eq "south" ? [list $b0 $b1] : [list $t0 $t1]}]
        }
        set open [expr {[llength $gap] && [lindex $span 1] - [lindex $span 0] >= $min_area}]
        if {$open} {
            lappend run [list $c0 $c1 {*}$span]
            continue
        }
        if {[llength $run] >= 2} {
            set y0 [lindex $run 0 2]
            set y1 [lindex $run 0 3]
            foreach piece $run {
                set y0 [expr {max($y0, [lindex $piece 2])}]
                set y1 [expr {min($y1, [lindex $piece 3])}]
            }
            set first [lsearch -exact -index 0 $columns [lindex $run 0 0]]
            set last  [lsearch -exact -index 0 $columns [lindex $run end 0]]
            set x0 [expr {$first == 0 ? [$core xMin] : [lindex $columns [expr {$first - 1}] 1]}]
            set x1 [expr {$last + 1 == [llength $columns] ? [$core xMax] : [lindex $columns [expr {$last + 1}] 0]}]
            if {$y1 - $y0 >= $min_area} {
                lappend areas [list "band_${side}_[llength $areas]" band $x0 $y0 $x1 $y1]
            }
        }
        set run {}
    }
}

# ============================================================================
# Regions of the register and grant units
# ============================================================================

# The grant unit has a placement region of its own. The register unit has
# none, so its region is the box of its cells' middle half in x and y after
# global placement.
set unit_regions {}
foreach region [$block getRegions] {
    if {[$region getName] ne $spare_grant_region} continue
    foreach box [$region getBoundaries] {
        lappend unit_regions [list grant [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match "${spare_regs_unit}${hier_sep}*" [string map {\\ ""} [$inst getName]]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $xs] < 20} { error "spare: only [llength $xs] cells of $spare_regs_unit found" }
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low  [expr {int(0.25 * [llength $xs])}]
set high [expr {int(0.75 * [llength $xs])}]
lappend unit_regions [list regs [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
if {[llength $unit_regions] != 2} { error "spare: unit regions found: $unit_regions" }

# ============================================================================
# Revision cells
# ============================================================================

# Global placement drops the open tie cell of each revision bit, which
# drives nothing, so it is put back here under its netlist name on the
# bit's open net, which placement keeps.
foreach bit {0 1 2 3} {
    foreach side {high low} master_name {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L} pin {H L} {
        set name "${spare_revision_unit}${hier_sep}g_bit\\\[$bit\\\]${hier_sep}u_$side"
        if {[$block findInst $name] ne "NULL"} continue
        set net [$block findNet "${spare_revision_unit}${hier_sep}g_bit\\\[$bit\\\]${hier_sep}$side"]
        if {$net eq "NULL"} { error "spare: revision net of $name not found" }
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        [$inst findITerm $pin] connect $net
        puts "spare: revision cell $name put back"
    }
}

# The revision field's tie cells stand side by side, a pair a bit, next to
# the cells that read them in the register unit's read multiplexer.
set revision_cells {}
set load_x 0
set load_y 0
set load_count 0
foreach inst [$block getInsts] {
    if {![string match "*${spare_revision_unit}*" [string map {\\ ""} [$inst getName]]]} continue
    lappend revision_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst} continue
            set box [[$load getInst] getBBox]
            incr load_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr load_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr load_count
        }
    }
}
if {[llength $revision_cells] != 8 || $load_count < 4} {
    error "spare: [llength $revision_cells] revision cells with $load_count loads found"
}
set revision_rows {}
foreach bit {0 1 2 3} {
    set pair {}
    foreach inst $revision_cells {
        if {[regexp "g_bit\\\\?\\\[$bit\\\\?\\\]" [$inst getName]]} { lappend pair [list [$inst getName] [$inst getMaster] $inst] }
    }
    if {[llength $pair] != 2} { error "spare: revision bit $bit has [llength $pair] cells" }
    lappend revision_rows [lsort -index 0 $pair]
}
set revision_width 0
foreach row $revision_rows {
    set width 0
    foreach cell $row { incr width [[lindex $cell 1] getWidth] }
    set revision_width [expr {max($revision_width, $width)}]
}
set places [fit_near $revision_rows [expr {$load_x / $load_count}] [expr {$load_y / $load_count}] \
                $revision_width [expr {4 * $row_height}] [dbu_of $spare_search]]
if {$places eq ""} { error "spare: no room for the revision cells" }
foreach place $places {
    lassign $place cell x y orient
    set inst [lindex $cell 2]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    dict lappend taken $y [list [$box xMin] [$box xMax]]
}
puts [format "spare: revision cells at (%.2f, %.2f), %d loads" \
    [um [lindex $places 0 1]] [um [lindex $places 0 2]] $load_count]

# ============================================================================
# Groups
# ============================================================================

set search [dbu_of $spare_search]

# Region groups first, spread along each region's long side.
foreach entry $unit_regions {
    lassign $entry name x0 y0 x1 y1
    for {set index 1} {$index <= $spare_region_groups} {incr index} {
        set share [expr {double($index) / ($spare_region_groups + 1)}]
        if {$x1 - $x0 >= $y1 - $y0} {
            set cx [expr {$x0 + $share * ($x1 - $x0)}]
            set cy [expr {($y0 + $y1) / 2}]
        } else {
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {$y0 + $share * ($y1 - $y0)}]
        }
        set centre [place_group region $name $cx $cy [expr {min($search, ($x1 - $x0) / 2)}]]
        if {$centre eq ""} { error "spare: no room for a group in the $name region" }
        mark_group {*}$centre
    }
}

# The grid, each point moved to the nearest room within half a pitch.
set pitch [dbu_of $spare_pitch]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        set centre [place_group grid - $x $y [expr {$pitch / 2}]]
        if {$centre ne ""} { mark_group {*}$centre }
    }
}

# Points of the standard-cell area still beyond reach get a group at the
# farthest of them, until none is left.
set reach [dbu_of $spare_reach]
for {set round 0} {$round < 200} {incr round} {
    set far -1
    set far_index -1
    set index 0
    foreach distance $nearest {
        if {$distance > $far} { set far $distance; set far_index $index }
        incr index
    }
    if {$far <= $reach} break
    lassign [lindex $mesh $far_index] x y
    set centre [place_group grid - $x $y $search]
    if {$centre eq ""} {
        lset nearest $far_index 0
        puts [format "spare: no room near (%.2f, %.2f)" [um $x] [um $y]]
        continue
    }
    mark_group {*}$centre
}

# Along each channel, strip and band, buffer-bearing groups close gaps at
# or above the channel pitch, ends included.
set channel_gap [dbu_of $spare_channel_gap]
foreach area $areas {
    lassign $area name kind x0 y0 x1 y1
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    for {set round 0} {$round < 20} {incr round} {
        set stops {}
        foreach group $groups {
            lassign $group - - - cx cy - buffers
            if {!$buffers || $cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
            lappend stops [expr {$vertical ? $cy : $cx}]
        }
        set stops [concat [list [expr {$vertical ? $y0 : $x0}]] [lsort -integer $stops] \
                          [list [expr {$vertical ? $y1 : $x1}]]]
        set widest 0
        for {set index 0} {$index + 1 < [llength $stops]} {incr index} {
            set next [lindex $stops [expr {$index + 1}]]
            set gap [expr {$next - [lindex $stops $index]}]
            if {$gap > $widest} { set widest $gap; set at [expr {($next + [lindex $stops $index]) / 2}] }
        }
        if {$widest < $channel_gap} break
        set cx [expr {$vertical ? ($x0 + $x1) / 2 : $at}]
        set cy [expr {$vertical ? $at : ($y0 + $y1) / 2}]
        set centre [place_group channel - $cx $cy [expr {min($search, ($vertical ? $x1 - $x0 : $y1 - $y0) / 2)}]]
        if {$centre eq ""} { error "spare: no room for a group in $name" }
        mark_group {*}$centre
    }
}

# ============================================================================
# Rules for later stages
# ============================================================================

# Spare gates are dont_touch. Spare flip-flops cannot be, because the tree
# builder stops on a dont_touch flip-flop; they are FIXED, on a tie net and
# on no clock, and every later stage leaves them alone by name.
set spare_count 0
set spare_area 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
}
foreach inst $revision_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
}
foreach net [$block getNets] {
    if {[string match spare_g*_low [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect

set worst 0
foreach distance $nearest { set worst [expr {max($worst, $distance)}] }
puts [format "spare: %d groups, %d cells, %.2f um2, farthest mesh point %.2f um from a group" \
    [llength $groups] $spare_count [expr {$spare_area / ($dbu * $dbu)}] [um $worst]]

# ============================================================================
# Tables for the floorplan check
# ============================================================================

proc write_spare_tables {dir} {
    global groups areas unit_regions
    file mkdir $dir

    set out [open $dir/groups.tsv w]
    puts $out "group\tkind\tregion\tx_um\ty_um\tcells\tbuffers"
    foreach group $groups {
        lassign $group name kind region cx cy cells buffers
        puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%d\t%d" $name $kind $region [um $cx] [um $cy] $cells $buffers]
    }
    close $out

    set out [open $dir/areas.tsv w]
    puts $out "area\tkind\tx0_um\ty0_um\tx1_um\ty1_um"
    foreach area $areas {
        lassign $area name kind x0 y0 x1 y1
        puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $kind [um $x0] [um $y0] [um $x1] [um $y1]]
    }
    close $out

    set out [open $dir/regions.tsv w]
    puts $out "region\tx0_um\ty0_um\tx1_um\ty1_um"
    foreach entry $unit_regions {
        lassign $entry name x0 y0 x1 y1
        puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [um $x0] [um $y0] [um $x1] [um $y1]]
    }
    close $out
}
