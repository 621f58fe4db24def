# ----------------------------------------------------------------------------
# settings.tcl
# Layout flow settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and platform
# ============================================================================

set top          tpe
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set vt_list      $::env(VT_LIST)
set hier_sep     "."

set macro_masters {
    fakeram7_2048x39
    fakeram_256x128
    fakeram_256x64
    fakeregfile_128x64
    fakeram7_64x28
}

set func_sdc  $::env(FUNC_SDC)
set stage_dir $::env(STAGE_DIR)

# ============================================================================
# Floorplan
# ============================================================================

# The core of 1.3:1 at 50% utilization of the netlist at RTL freeze
# (6,363.1 um2 of cells and 28,611.0 um2 of macros): 231.93 by 301.536 um.
set core_rows        859
set core_sites       5584
set core_margin      2.16
set site_width       0.054
set row_height       0.270

# Macro origins snap to a grid on which rows, M4 tracks and M5 tracks meet.
set macro_grid_x     0.432
set macro_grid_y     2.160

# Columns, west to east, in um
set west_strip       20.0
set tracker_channel  14.0
set shadow_channel   16.0
set hist_channel     16.0
set back_gap         3.6
set north_band       16.0
set stack_gap        2.16
set east_strip_min   35.0

set macro_halo       1.08
set mouth_depth      6.0
set port_band        4.0
set east_split       20.0

set tap_distance     25
set signal_layers    M2-M7
set clock_layers     M4-M7
set pin_hor_layer    M4
set pin_ver_layer    M5
set clock_pin_offset 8.0
set pin_spacing      0.8
set row_min_width    5.0

# ============================================================================
# Power grid
# ============================================================================

set rail_width       0.018
set rail_pitch       0.54

# ============================================================================
# Placement
# ============================================================================

set place_density    0.60
set scan_chains      8
set scan_band        5.0
set lockup_master    DLLx1_ASAP7_75t_L
set setup_margin     0

# Paths that the RTL cannot shorten, each as a class name with start and end
# instance patterns. The cells of their paths under slvt_margin (ps) at SS go
# to SLVT after the setup repair, flip-flops included.
set slvt_paths       {}
set slvt_margin      0

# ============================================================================
# Spare cells
# ============================================================================

# One group: kind, cell and count, all LVT, with one tie-low cell whose net
# holds every input. AO22 stands in for the two-input mux, which the library
# lacks, and the flip-flop is the scan flop of the registers.
set spare_mix {
    nand2 NAND2x1  2
    nor2  NOR2x1   2
    inv1  INVx1    2
    inv2  INVx2    1
    buf2  BUFx2    1
    buf3  BUFx3    1
    buf4  BUFx4    1
    buf6  BUFx6f   1
    aoi21 AOI21x1  1
    oai21 OAI21x1  1
    xor2  XOR2x2   1
    ao22  AO22x1   1
    dff   SDFHx1   2
}
set spare_vt          L
set spare_tie         TIELOx1
set spare_group_width 3.24

# Grid pitch and reach in um: a square grid of pitch p leaves no point
# farther than p / sqrt(2) from a grid point, 38.2 um at 54 um, under the
# 40 um rule. Points left farther than the reach get groups of their own.
set spare_pitch       54.0
set spare_reach       38.0
set spare_mesh        2.16
set spare_search      27.0
set spare_min_area    5.0

# Buffer-bearing groups along each channel, strip and band stand closer
# than the bus plan's shortest repeater pitch, 158 um on M5.
set spare_channel_gap 150.0

set spare_region_groups 2
set spare_grant_region  grant_unit
set spare_regs_unit     u_regs
set spare_revision_unit u_regs.u_metal_rev

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew    40

# An SRAM clock moves up the tree until its inputs hold this much at FF
# (the repair margin and 5 ps for routing), while their setup at SS keeps
# the guard. Both are read after the tree's setup repair, on placement
# parasitics, which read the flip-flop paths into the tracker meta and
# resident count macros 50 to 89 ps below the routed layout of the same
# netlist. The guard of -50 ps was set at 850 MHz as that grade's setup goal
# of +25 ps less 75 ps, inside that range; there a guard of the goal less
# 50 ps took 642 hold buffers and kept +30.1 ps of setup, and the goal less
# 75 ps took 469 and kept +40.8 ps. The flow now closes the 1 GHz grade, and
# the same -50 ps is that grade's goal of 0 ps less 50 ps, still inside the
# range, which keeps the moves of the 1 GHz layouts as they were.
set sram_hold_target  10
set sram_setup_guard  -50
set sram_max_levels   3

# No move may take the spread of register clock arrivals at SS past the
# tree builder's bound. From 38 to 45 ps the routed layout took 308 to 312
# hold buffers. At 35 ps the tracker 0 macros kept one level each, and it
# took 487 (run 38).
set sram_skew_limit   $clock_max_skew

# ============================================================================
# Routing
# ============================================================================

set route_layers     M2-M7
set route_adjustment 0.20
set bus_adjustment   0.10
set antenna_margin   10
set filler_masters   {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# ============================================================================
# ECO
# ============================================================================

# Hold is repaired once, after routing, to the layout tool's largest
# optimism against the sign-off at FF over the last two routed layouts
# (4.4 ps, rounded up), on top of the constraints' 8 ps uncertainty. A hold
# buffer may not take a path's setup slack at SS below the setup goal of
# the grade that the flow closes, 0 ps at 1 GHz, which leaves every path
# at least 176 ps at 850 MHz. The repair aims 5 ps above it, for the
# routing of its buffers.
set hold_margin        5
set hold_setup_guard   0
set hold_route_reserve 5

# ============================================================================
# Recovery
# ============================================================================

# Cells whose worst path keeps this much setup at SS are swapped to RVT and
# downsized, in batches timed again at FF and SS, and put back where a path
# falls under the guard or a hold end under the margin. At 1 GHz the goal
# is 0 ps. The guard is the layout tool's largest optimism against the
# sign-off at SS over every setup endpoint of both modes, over the last two
# routed layouts, rounded up, as make recovery-guard derives it: 11.7 ps on
# the release 1.4 layout at a register-port scan input, and 20.2 ps on the
# release 1.3 layout at an input port path to a scan flip-flop.
set recover_setup_goal   0
set recover_setup_guard  21
set recover_route_margin 20
set recover_hold_goal    0
set recover_hold_guard   $hold_margin
set recover_batch_size   2000
set recover_hold_buffers 10
set recover_downsize     1
set recover_flops        0

# ============================================================================
# Libraries
# ============================================================================

# The first release of each library, as synthesis reads it; the FF corner
# also holds a later one with other cell names.
proc library_file {pattern} {
    global lib_dir
    lindex [lsort [glob $lib_dir/$pattern]] 0
}

# Each stage times the SS and FF corners together, so that hold repair sees
# the fast one. The hand-off views name a single corner.
proc read_libraries {{corners {SS FF}}} {
    global lib_dir lef_dir vt_list macro_masters

    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        set tag [string map {VT ""} $vt]
        read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }

    set corner_option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} { set corner_option [list -corner $corner] }
        foreach vt $vt_list {
            foreach group {INVBUF SIMPLE AO OA} {
                read_liberty {*}$corner_option [library_file asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
            }
            read_liberty {*}$corner_option [library_file asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
        }
        foreach macro $macro_masters {
            read_liberty {*}$corner_option $lib_dir/$macro.lib
        }
    }
}

proc set_cell_rules {} {
    global platform_dir vt_list
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* ICGx*DC*}

    # Flops stay on the first flavour through every repair.
    foreach vt [lrange $vt_list 1 end] {
        set tag [string map {VT ""} $vt]
        set_dont_use [list DFF*_ASAP7_75t_$tag SDF*_ASAP7_75t_$tag]
    }

    # No repair chooses SLVT. Only swap_slvt_paths puts cells there.
    if {"SLVT" in $vt_list} {
        set_dont_use {*_ASAP7_75t_SL}
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# The flow leaves scan_en free, so that it gets a buffer tree and the shift
# paths get repaired. The sign-off modes hold it by case analysis. Its delay
# counts from the registers' mean clock arrival, as for every other port.
# Counted from the clock port it asked for the whole insertion delay as hold
# on each scan enable pin, and hold repair buffered every branch of its tree.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
}

# The layout tool's setup repair also buffers ends that miss hold badly.
# Hold is repaired once, after routing, where each buffer is named with its
# path, so these buffers are taken out again.
proc remove_early_hold_buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend names [$inst getName] }
    }
    if {[llength $names]} { remove_buffers {*}$names }
    puts "[llength $names] hold buffers of the setup repair taken out"
}

# Every cell of a failing path of the classes in slvt_paths goes to its SLVT
# twin, the path's flip-flops included, and the paths are timed again until
# none of them fails or nothing is left to swap. A path belongs to a class
# when its start and end instances match the class's patterns, with * as
# the only wildcard.
proc name_pattern {pattern} {
    set parts {}
    foreach piece [split $pattern *] {
        lappend parts [string map {. \\. [ \\[ ] \\] $ \\$} $piece]
    }
    return "^[join $parts .*]$"
}

proc path_instance {pin_name} {
    set at [string last / $pin_name]
    if {$at < 0} { return "" }
    string range $pin_name 0 [expr {$at - 1}]
}

proc slvt_twin {master_name} {
    if {![regexp {^(.+)_ASAP7_75t_[LR]$} $master_name -> base]} { return "" }
    set twin ${base}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $twin] eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]} { return "" }
    return $twin
}

proc swap_slvt_paths {margin {refresh {estimate_parasitics -placement}} {rounds 4}} {
    global slvt_paths
    set block [ord::get_db_block]
    set classes {}
    foreach {name from to} $slvt_paths {
        lappend classes $name [name_pattern $from] [name_pattern $to]
    }
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set cells [dict create]
        set failing 0
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $margin] {
            set start [path_instance [get_full_name [get_property $path startpoint]]]
            set end   [path_instance [get_full_name [get_property $path endpoint]]]
            set class ""
            foreach {name from to} $classes {
                if {[regexp $from $start] && [regexp $to $end]} { set class $name; break }
            }
            if {$class eq ""} continue
            incr failing
            foreach point [get_property $path points] {
                set inst_name [path_instance [get_full_name [get_property $point pin]]]
                if {$inst_name eq ""} continue
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
                set twin [slvt_twin [[$inst getMaster] getName]]
                if {$twin ne ""} { dict set cells $inst_name $twin }
            }
        }
        dict for {inst_name twin} $cells {
            replace_cell $inst_name $twin
        }
        set total [expr {$total + [dict size $cells]}]
        puts [format "slvt: round %d, %d failing paths of the named classes, %d cells swapped" \
            $round $failing [dict size $cells]]
        if {[dict size $cells] == 0} break
        eval $refresh
    }
    return $total
}

proc write_stage {name} {
    global stage_dir top
    file mkdir $stage_dir
    write_db  $stage_dir/$top.odb
    write_def $stage_dir/$top.def
    puts "stage $name written to $stage_dir"
}
