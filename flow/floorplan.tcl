# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro columns, pins, taps and scan swap
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_sdc $func_sdc
set_cell_rules

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesis must keep both tie cells of each revision bit.
set revision_cells 0
foreach inst [$block getInsts] {
    if {[string match "*${spare_revision_unit}*" [string map {\\ ""} [$inst getName]]]} { incr revision_cells }
}
if {$revision_cells != 8} { error "floorplan: $revision_cells revision cells, not 8" }

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline froze with the RTL at 50% utilization of the netlist of that
# time. Later netlists keep it, so the macros, pins and grid stay in place.
set rows  $core_rows
set sites $core_sites
puts [format "outline: cells %.1f um2, macros %.1f um2, core %d rows by %d sites, %.1f%% utilization" \
    $cell_area $macro_area $rows $sites \
    [expr {100.0 * ($cell_area + $macro_area) / ($rows * $row_height * $sites * $site_width)}]]

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

# ============================================================================
# Macro columns
# ============================================================================

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc macros_like {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp -- $pattern [$inst getName] -> index]} {
            lappend found [list $index [$inst getName]]
        }
    }
    lsort -dictionary -index 0 $found
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Lower-left corners are core-relative, in um, and move up or right onto the
# macro grid. The corner as placed is returned.
proc put_macro {name x y orient} {
    global core_x core_y macro_grid_x macro_grid_y
    set abs_x [snap_up [expr {$core_x + $x}] $macro_grid_x]
    set abs_y [snap_up [expr {$core_y + $y}] $macro_grid_y]
    place_macro -macro_name $name -location [list $abs_x $abs_y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    list [expr {$abs_x - $core_x}] [expr {$abs_y - $core_y}]
}

# Names from the netlist may keep the escape before an index bracket.
set sep [string map {. \\.} $hier_sep]
set lb  {\\?\[}
set rb  {\\?\]}

# Tracker field: per bank the tag macro faces east into the bank channel and
# the meta macro faces west into it.
set tracker_tags  [macros_like fakeram7_2048x39 "^u_trk(\\d+)${sep}u_tag_ram${sep}u_macro\$"]
set tracker_metas [macros_like fakeram7_2048x39 "^u_trk(\\d+)${sep}u_meta_ram${sep}u_macro\$"]
lassign [macro_size [lindex $tracker_tags 0 1]] tracker_w tracker_h
set tracker_y [expr {$core_h - $north_band - $tracker_h}]

set x $west_strip
set channels {}
foreach tag $tracker_tags meta $tracker_metas {
    lassign [put_macro [lindex $tag 1] $x $tracker_y MY] x y
    set x [expr {$x + $tracker_w}]
    lappend channels [list $x [expr {$x + $tracker_channel}] $y [expr {$y + $tracker_h}]]
    set x [expr {$x + $tracker_channel}]
    lassign [put_macro [lindex $meta 1] $x $tracker_y R0] x y
    set x [expr {$x + $tracker_w + $back_gap}]
}
set tracker_east $x

# Shadow-tag field: per bank two stacks face the bank channel, the first half
# of the tag macros and the LRU macro in the west stack.
set shadow_banks [lsort -unique [lmap entry [macros_like fakeram_256x128 "^u_shd(\\d+)${sep}gen_tag"] {lindex $entry 0}]]
foreach bank $shadow_banks {
    set tags [macros_like fakeram_256x128 "^u_shd${bank}${sep}gen_tag${lb}(\\d+)${rb}${sep}u_tag_ram${sep}u_macro\$"]
    set lru  [lindex [macros_like fakeram_256x64 "^u_shd(${bank})${sep}u_lru_ram${sep}u_macro\$"] 0 1]
    lassign [macro_size [lindex $tags 0 1]] tag_w tag_h
    set half [expr {([llength $tags] + 1) / 2}]

    set y 0.0
    foreach tag [lrange $tags 0 $half-1] {
        lassign [put_macro [lindex $tag 1] $x $y MY] x y
        set y [expr {$y + $tag_h + $stack_gap}]
    }
    lassign [put_macro $lru $x $y MY] x y
    set stack_top [expr {$y + [lindex [macro_size $lru] 1]}]

    set x [expr {$x + $tag_w}]
    lappend channels [list $x [expr {$x + $shadow_channel}] 0.0 $stack_top]
    set x [expr {$x + $shadow_channel}]

    set y 0.0
    foreach tag [lrange $tags $half end] {
        lassign [put_macro [lindex $tag 1] $x $y R0] x y
        set y [expr {$y + $tag_h + $stack_gap}]
    }
    set x [expr {$x + $tag_w + $back_gap}]
}

# East strip: histogram macros in two stacks of four with a channel between
# them, and the budget and count macros under them.
set east_strip [expr {$core_w - $x}]
if {$east_strip < $east_strip_min} {
    error [format "east strip is %.1f um, under its %.1f um" $east_strip $east_strip_min]
}
set hists [macros_like fakeregfile_128x64 "^gen_hist${lb}(\\d+)${rb}${sep}u_hist${sep}u_ram${sep}u_macro\$"]
lassign [macro_size [lindex $hists 0 1]] hist_w hist_h
set half [expr {([llength $hists] + 1) / 2}]
set hist_y [expr {$core_h - $north_band - $half * $hist_h - ($half - 1) * $stack_gap}]

set east_x $x
set y $hist_y
foreach hist [lrange $hists 0 $half-1] {
    lassign [put_macro [lindex $hist 1] $east_x $y MY] x y
    set y [expr {$y + $hist_h + $stack_gap}]
}
set hist_top $y
set x [expr {$x + $hist_w}]
lappend channels [list $x [expr {$x + $hist_channel}] $hist_y $hist_top]
set x [expr {$x + $hist_channel}]
# The east stack is mirrored too, with its pins facing the east strip. In
# R0 its pins met the M4 tracks off step, and the router left some 1,400
# spacing faults and shorts along that edge.
set y $hist_y
foreach hist [lrange $hists $half end] {
    lassign [put_macro [lindex $hist 1] $x $y MY] x y
    set y [expr {$y + $hist_h + $stack_gap}]
}

set y 0.0
foreach ram [macros_like fakeram7_64x28 "^u_res${sep}u_(budget|count)_ram${sep}u_macro\$"] {
    lassign [put_macro [lindex $ram 1] $east_x $y MY] x y
    set y [expr {$y + [lindex [macro_size [lindex $ram 1]] 1] + $stack_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro [$inst getName] has no place in the columns"
    }
}

# ============================================================================
# Keep-outs
# ============================================================================

# A macro's halo box holds its margins on each side, not coordinates.
set halo [expr {int(round($macro_halo * $dbu))}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# Soft blockages at both ends of each channel keep the placer from packing
# the channel mouths, where the bank buses enter.
foreach channel $channels {
    lassign $channel x0 x1 y0 y1
    foreach {m0 m1} [list [expr {$y0 - $mouth_depth}] [expr {$y0 + $mouth_depth}] \
                          [expr {$y1 - $mouth_depth}] [expr {$y1 + $mouth_depth}]] {
        set m0 [expr {max(0.0, $m0)}]
        set m1 [expr {min($core_h, $m1)}]
        if {$m1 - $m0 < 1.0} continue
        create_blockage -soft -region [list [expr {$core_x + $x0}] [expr {$core_y + $m0}] \
                                            [expr {$core_x + $x1}] [expr {$core_y + $m1}]]
    }
}

# ============================================================================
# Rows, taps and layers
# ============================================================================

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $vt_list 0]] \
    -endcap_master  TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $vt_list 0]] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Pins
# ============================================================================

# Every pin stands where release 1.0.1 placed it, so the integrator's
# floorplan and the block's abstract keep their pins. The table is written
# from that release's floorplan (scripts/pin_places.py).
source [file dirname [info script]]/pins_101.tcl

# ============================================================================
# Scan flops
# ============================================================================

source [file dirname [info script]]/scan_swap.tcl

# ============================================================================
# Port flops
# ============================================================================

source [file dirname [info script]]/regions.tcl

write_stage floorplan
