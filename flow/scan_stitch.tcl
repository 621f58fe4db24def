# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Eight scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Net tracing
# ============================================================================

proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return ""
}

# The clock port behind a register's clock pin, through clock gates and
# buffers.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "pin"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The first driver behind a net that is no buffer or inverter.
proc logic_driver {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind ne "pin"} { return [list $kind $driver] }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [list $kind $driver] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# ============================================================================
# Scan flops by clock domain
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_root [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "scan flop [$inst getName] has no clock port behind it"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A flop whose data comes straight from another domain's register or from a
# reset port is a synchronizer's first stage, and no chain may end on it.
set first_stages {}
dict for {domain members} $flops {
    foreach member $members {
        set inst [$block findInst [lindex $member 0]]
        lassign [logic_driver [[$inst findITerm D] getNet]] kind driver
        if {$kind eq "port" && [string match rst_* $driver]} {
            dict set first_stages [lindex $member 0] 1
        } elseif {$kind eq "pin"} {
            set source_clock [[$driver getInst] findITerm CLK]
            if {$source_clock ne "NULL"} {
                set source_domain [clock_root $source_clock]
                if {$source_domain ne "" && $source_domain ne $domain} {
                    dict set first_stages [lindex $member 0] 1
                }
            }
        }
    }
}

# ============================================================================
# Chain order
# ============================================================================

# The core-clock flops are cut into vertical strips in x, one a chain, and
# each strip is walked in a snake of horizontal bands. The register-clock
# flops close the chain whose strip is nearest to them, behind a lockup latch.
set main_domain clk_core
set main_flops  [lsort -real -index 1 [dict get $flops $main_domain]]
set other_flops {}
dict for {domain members} $flops {
    if {$domain ne $main_domain} { lappend other_flops {*}$members }
}

set total [expr {[llength $main_flops] + [llength $other_flops]}]
set sizes {}
for {set k 0} {$k < $scan_chains} {incr k} {
    lappend sizes [expr {$total / $scan_chains + ($k < $total % $scan_chains ? 1 : 0)}]
}

set other_x 0.0
set other_y 0.0
foreach member $other_flops {
    set other_x [expr {$other_x + [lindex $member 1]}]
    set other_y [expr {$other_y + [lindex $member 2]}]
}
if {[llength $other_flops]} {
    set other_x [expr {$other_x / [llength $other_flops]}]
    set other_y [expr {$other_y / [llength $other_flops]}]
}

set start 0
set mixed_chain -1
set groups {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set size [lindex $sizes $k]
    set group [lrange $main_flops $start [expr {$start + $size - 1}]]
    if {$mixed_chain < 0 && [llength $other_flops] && [lindex $group end 1] >= $other_x} {
        set mixed_chain $k
        set size [expr {$size - [llength $other_flops]}]
        set group [lrange $main_flops $start [expr {$start + $size - 1}]]
    }
    lappend groups $group
    incr start $size
}
if {[llength $other_flops] && $mixed_chain < 0} {
    error "no chain takes the [llength $other_flops] register-clock flops"
}

proc snake {members band} {
    set keyed {}
    foreach member $members {
        lassign $member name x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $member]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# A chain that would end on a synchronizer's first stage takes its last
# ordinary flop to the end instead.
proc last_not_first_stage {names} {
    global first_stages
    set last [expr {[llength $names] - 1}]
    if {![dict exists $first_stages [lindex $names $last]]} { return $names }
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {![dict exists $first_stages [lindex $names $i]]} {
            set moved [lindex $names $i]
            return [concat [lreplace $names $i $i] [list $moved]]
        }
    }
    error "chain holds only synchronizer first stages"
}

# ============================================================================
# Stitching
# ============================================================================

set buffer_master [$db findMaster BUFx2_ASAP7_75t_[string map {VT ""} [lindex $vt_list 0]]]
set latch_master  [$db findMaster $lockup_master]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set members [snake [lindex $groups $k] $scan_band]

    # The mixed chain runs its snake towards the register-clock flops, so the
    # hop into the lockup latch stays short whichever band the snake ends in.
    if {$k == $mixed_chain} {
        set head_y [lindex $members 0 2]
        set end_y  [lindex $members end 2]
        if {abs($head_y - $other_y) < abs($end_y - $other_y)} {
            set members [lreverse $members]
        }
    }
    set names [lmap member $members { lindex $member 0 }]
    set tail {}
    if {$k == $mixed_chain} {
        set tail [lmap member [snake $other_flops $scan_band] { lindex $member 0 }]
        set tail [last_not_first_stage $tail]
    } else {
        set names [last_not_first_stage $names]
    }

    set previous [port_net "scan_in\[$k\]"]
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # Lockup latch, open while the launching clock is low, so the first
    # register-clock flop samples data held from the last core edge.
    if {[llength $tail]} {
        set last [$block findInst [lindex $names end]]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lockup_${k}_q"]
        [$latch findITerm Q] connect $previous
        $latch setLocation {*}[$last getLocation]
        $latch setPlacementStatus PLACED
        foreach name $tail {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
    }

    # The scan output is tied low in the RTL: its tie is cut off and a port
    # buffer drives it from the chain.
    set out_net [port_net "scan_out\[$k\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last_inst [$block findInst [lindex [concat $names $tail] end]]
    $buffer setLocation {*}[$last_inst getLocation]
    $buffer setPlacementStatus PLACED

    lappend lengths [expr {[llength $names] + [llength $tail]}]
}

# Tie cells and buffers left with no load are removed.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

puts "scan chains: [join $lengths { }] flops, lockup latch on chain $mixed_chain"
puts "scan chains: [dict size $first_stages] synchronizer first stages kept off chain ends"
