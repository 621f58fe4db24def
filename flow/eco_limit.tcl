# ----------------------------------------------------------------------------
# eco_limit.tcl
# Demotion limit added to the routed release 1.0.1 block
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_report.tcl

read_libraries
read_db $::env(PREVIOUS_DB)
set_cell_rules

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set tag   eco_limit

# ============================================================================
# Net tracing
# ============================================================================

# The database keeps bus brackets in names escaped, and patterns here are
# matched against the names without the escapes, with brackets literal.
proc find_one {pattern} {
    global instance_names
    if {![info exists instance_names]} {
        set instance_names [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set instance_names [string map {\\ ""} [$inst getName]] $inst
        }
    }
    set found [dict keys $instance_names [string map {[ \\[ ] \\]} $pattern]]
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] instances"
    }
    dict get $instance_names [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match INV* [[$inst getMaster] getName]
}

# Every net that carries the signal of a root net through buffers and
# inverters, with its polarity against the root (0 same, 1 inverted).
proc repeater_tree {root} {
    set tree [dict create [$root getName] 0]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [dict exists $tree [$out getName]]} continue
            set out_parity [expr {$parity ^ [is_inverter $inst]}]
            dict set tree [$out getName] $out_parity
            lappend queue $out $out_parity
        }
    }
    return $tree
}

# Instances in the fan-in of a pin, through logic up to flip-flops, macros and
# ports.
proc fanin_cone {iterm {depth 40}} {
    set cone [dict create]
    set queue [list [$iterm getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        if {$net eq "NULL" || $level > $depth} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend queue [$input getNet] [expr {$level + 1}] }
        }
    }
    return $cone
}

proc location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ============================================================================
# Starting state
# ============================================================================

proc layout_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        set pins [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        dict set state net:[$net getName] [lsort $pins]
    }
    return $state
}

proc dead_logic {} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
        }
        if {$outputs && !$used} { lappend dead [$inst getName] }
    }
    return $dead
}

# Fill cells make way for the added cells and are placed again at the end.
remove_fillers
set dead_before [dead_logic]
set before [layout_state]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M6 $bus_adjustment
global_route -start_incremental

# Old cells stay where they are while the added ones are legalized.
set old_names [dict create]
foreach inst [$block getInsts] { dict set old_names [$inst getName] 1 }

# ============================================================================
# Added logic
# ============================================================================

# The added logic is a netlist of its own, synthesized from the ECO's RTL.
# Each instance is read as its master and its pin-to-net pairs.
set text [read [open $::env(ECO_NETLIST)]]
regsub -all {/\*.*?\*/} $text "" text
set statements [split $text ";"]
set new_cells {}
foreach statement $statements {
    set statement [string trim $statement]
    if {![regexp {^(\w+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} continue
    if {$master in {module input output wire}} continue
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        lappend pins $pin [string trim $net]
    }
    lappend new_cells [list $master [string trimleft $name \\] $pins]
}
puts "$tag: [llength $new_cells] cells in the added logic"

# ============================================================================
# Boundary of the added logic
# ============================================================================

# Each input port of the added logic is a net of the routed block, named by
# the pin of the flip-flop that drives it or that it feeds. Bit k of a bus
# port names register bit k. An inverted data pin is the input of the
# inverter that drives it, which the added logic then replaces, or else a
# new inverter. The grant comes from two new gates beside its driver with
# the same inputs, a copy and its complement, so that the old grant net keeps
# its load and the added logic gets the grant in both polarities at once.
set inputs {
    clk_core        {u_dem.demote_active$* CLK}
    rst_core        {u_rst_core_sync.stage2_n$* QN}
    core_state_n    {u_regs.core_state[%d]$* QN}
    core_write_n    {u_regs.core_write$* QN}
    core_addr_n     {u_regs.core_addr[%d]$* QN}
    core_wdata_n    {u_regs.core_wdata[%d]$* QN}
    rdata_next_n    {u_regs.core_rdata[%d]$* D invert}
    demote_enable_n {u_regs.demote_enable$* QN}
    excess_valid_n  {u_sel.excess_valid$* QN}
    excess_region_n {u_sel.excess_region[%d]$* QN}
    build_valid_n   {u_dem.build_valid$* QN}
    granted         {u_dem.build_valid$* D copy}
    granted_n       {u_dem.build_valid$* D complement}
    active_next_n   {u_dem.demote_active$* D invert}
}

# Output ports replace the nets at data pins. The grant enable goes to the
# grant gates, which are the loads of the demotion enable that lie in the
# fan-in of the command build register, and the owed flag to the read
# multiplexer's load of the scan enable.
set outputs {
    rdata_limited   {pin {u_regs.core_rdata[%d]$* D}}
    active_limited  {pin {u_dem.demote_active$* D}}
    grant_enable    {loads {u_regs.demote_enable$* QN} {u_dem.build_valid$* D}}
    owed_n          {loads {u_dem.demote_active$* QN} {u_regs.core_rdata[2]$* D}}
}

# Polarity of each port against its named flip-flop pin
set port_parity {grant_enable 1 owed_n 0}

proc port_bits {cells port} {
    set bits {}
    foreach cell $cells {
        foreach {pin net} [lindex $cell 2] {
            if {[regexp "^[string map {[ \\[ ] \\]} $port](\\\[(\\d+)\\\])?\$" $net -> all bit]} {
                if {$bit eq ""} { set bit -1 }
                if {$bit ni $bits} { lappend bits $bit }
            }
        }
    }
    lsort -integer $bits
}

proc bit_pattern {pattern bit} {
    if {$bit < 0} { return $pattern }
    format $pattern $bit
}

proc port_net_name {port bit} {
    if {$bit < 0} { return $port }
    return "$port\[$bit\]"
}

# Internal nets of the added logic get new names, and port nets map to
# block nets.
set net_map [dict create]
set centre_hint [dict create]
set inverters {}
set gate_places [dict create]
set complement_masters {AO21x2_ASAP7_75t_L AOI21x1_ASAP7_75t_L}
foreach {port spec} $inputs {
    lassign $spec pattern pin mode
    foreach bit [port_bits $new_cells $port] {
        set inst [find_one [bit_pattern $pattern $bit]]
        set net [pin_net $inst $pin]
        if {$mode in {copy complement}} {
            set driver [[net_driver $net] getInst]
            set master [[$driver getMaster] getName]
            if {$mode eq "complement"} {
                if {![dict exists $complement_masters $master]} { error "eco: no complement of $master for $port" }
                set master [dict get $complement_masters $master]
            }
            set gate [odb::dbInst_create $block [$db findMaster $master] \
                "${tag}_[string map {[ _ ] {}} [port_net_name $port $bit]]_$mode"]
            set gate_net [odb::dbNet_create $block "${tag}_[string map {[ _ ] {}} [port_net_name $port $bit]]"]
            foreach iterm [$driver getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
            [$gate findITerm Y] connect $gate_net
            dict set gate_places [$gate getName] [$driver getLocation]
            set net $gate_net
        }
        if {$mode eq "invert"} {
            set driver [net_driver $net]
            if {$driver ne "" && [is_inverter [$driver getInst]] && [llength [$net getITerms]] == 2} {
                set net [[[$driver getInst] findITerm A] getNet]
            } else {
                set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] \
                    "${tag}_[string map {[ _ ] {}} [port_net_name $port $bit]]_inverter"]
                set inverted [odb::dbNet_create $block "${tag}_[string map {[ _ ] {}} [port_net_name $port $bit]]"]
                [$inverter findITerm A] connect $net
                [$inverter findITerm Y] connect $inverted
                lappend inverters $inverter
                set net $inverted
            }
        }
        dict set net_map [port_net_name $port $bit] $net
        dict set centre_hint [port_net_name $port $bit] [$inst getLocation]
    }
}

set moved_pins {}
set anchors [dict create]
foreach {port spec} $outputs {
    foreach bit [port_bits $new_cells $port] {
        set net [odb::dbNet_create $block "${tag}_[string map {[ _ ] {}} [port_net_name $port $bit]]"]
        dict set net_map [port_net_name $port $bit] $net
        set kind [lindex $spec 0]
        if {$kind eq "pin"} {
            lassign [lindex $spec 1] pattern pin
            set iterm [[find_one [bit_pattern $pattern $bit]] findITerm $pin]
            lappend moved_pins [list $iterm $net]
            dict set anchors [$net getName] [[$iterm getInst] getLocation]
        } else {
            lassign [lindex $spec 1] source_pattern source_pin
            lassign [lindex $spec 2] end_pattern end_pin
            set source [pin_net [find_one $source_pattern] $source_pin]
            set cone [fanin_cone [[find_one $end_pattern] findITerm $end_pin]]
            set want [dict get $port_parity $port]
            set found 0
            dict for {name parity} [repeater_tree $source] {
                foreach iterm [[$block findNet $name] getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_repeater $inst] || ![dict exists $cone [$inst getName]]} continue
                    if {$parity != $want} {
                        error "eco: [$inst getName]/[[$iterm getMTerm] getName] needs the other polarity of $port"
                    }
                    lappend moved_pins [list $iterm $net]
                    incr found
                }
            }
            if {$found == 0} { error "eco: no load of $source_pattern $source_pin reaches $end_pattern $end_pin" }
        }
    }
}

# ============================================================================
# Edits
# ============================================================================


foreach entry $moved_pins {
    lassign $entry iterm net
    $iterm disconnect
    $iterm connect $net
}

# Added registers take the names of the resynthesized netlist, whose
# suffixes may differ from the added logic's own.
set reference_names [dict create]
foreach {all name} [regexp -all -inline {(?:DFF|SDF)\w+\s+\\?(\S+)\s*\(} [read [open $::env(ECO_REFERENCE)]]] {
    regexp {^([^$]+)} $name -> base
    dict set reference_names $base $name
}

set added {}
foreach cell $new_cells {
    lassign $cell master_name name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: master $master_name is not loaded" }
    if {[regexp {^(u_dem|u_regs)_([^$]*)} $name -> unit rest]} {
        if {![dict exists $reference_names "$unit.$rest"]} {
            error "eco: register $unit.$rest is not in the resynthesized netlist"
        }
        set name [string map {[ \\[ ] \\]} [dict get $reference_names "$unit.$rest"]]
    } else {
        set name "${tag}_$name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        if {![dict exists $net_map $net_name]} {
            dict set net_map $net_name [odb::dbNet_create $block "${tag}_[string map {[ _ ] {}} $net_name]"]
        }
        [$inst findITerm $pin] connect [dict get $net_map $net_name]
    }
    lappend added $inst
}
puts "$tag: [llength $added] cells added, [llength $moved_pins] pins moved"

set missing {}
dict for {base name} $reference_names {
    if {[$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} { lappend missing $name }
}
if {[llength $missing]} { error "eco: registers of the resynthesized netlist missing: $missing" }

# ============================================================================
# Scan
# ============================================================================

# The added flops become SDFH scan flops on scan_en, as in the layout flow.
set enable_net [[$block findBTerm scan_en] getNet]
set scan_added {}
foreach inst $added {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $old_master -> drive flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    lappend scan_added $scan_inst
}

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $old_names [$inst getName]]} { lappend added $inst }
}
puts "$tag: [llength $scan_added] added flops swapped to scan flops"

# ============================================================================
# Placement
# ============================================================================

# A cell that drives a moved data pin goes beside that pin's flip-flop, so
# that the old path gains no wire. Every other added cell goes to the mean
# place of its neighbours on the nets it drives or reads, old cells fixed,
# in passes until the places settle. Clock, reset, scan enable and other
# wide nets do not pull.
proc net_is_wide {net} {
    expr {[llength [$net getITerms]] > 64 || [$net getSigType] in {CLOCK POWER GROUND}}
}

set added_names [dict create]
foreach inst $added { dict set added_names [$inst getName] 1 }
set places $gate_places
set anchored [dict create]
foreach name [dict keys $gate_places] { dict set anchored $name 1 }

# The rebuilt epoch pulse register goes beside the selector's excess
# register, so that the excess bus keeps its planned length. It pulls no
# other cell there, because its long output wire has a whole cycle.
set beside {u_dem.epoch_pulse$* u_sel.excess_valid$*}
set no_pull [dict create]
foreach {added_pattern old_pattern} $beside {
    set found {}
    foreach inst $added {
        if {[string match $added_pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: $added_pattern matches [llength $found] added cells" }
    set inst [lindex $found 0]
    dict set places [$inst getName] [[find_one $old_pattern] getLocation]
    dict set anchored [$inst getName] 1
    dict set no_pull [$inst getName] 1
}
# The limit's other registers go beside the gate that drives the grant, so
# that the few gates from the grant to the grant enable, the reached flag and
# the scan enable stay short, and the count's compares with them. Their
# register-side inputs and the read data have whole cycles for the distance.
set grant_driver [[net_driver [pin_net [find_one {u_dem.build_valid$*}] D]] getInst]
set grant_place [$grant_driver getLocation]
set grant_registers 0
foreach inst $added {
    if {[dict exists $anchored [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    if {![string match {u_dem.*} [$inst getName]]} continue
    dict set places [$inst getName] $grant_place
    dict set anchored [$inst getName] 1
    incr grant_registers
}
puts "$tag: $grant_registers registers beside the grant's driver [$grant_driver getName]"

# The gate that drives an added register's data pin goes beside it, as the
# last gate of a path does in the block.
foreach inst $added {
    if {![[$inst getMaster] isSequential] || ![dict exists $places [$inst getName]]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set driver [net_driver [$data getNet]]
    if {$driver eq ""} continue
    set gate [$driver getInst]
    if {![dict exists $added_names [$gate getName]] || [dict exists $anchored [$gate getName]]} continue
    if {[[$gate getMaster] isSequential]} continue
    dict set places [$gate getName] [dict get $places [$inst getName]]
    dict set anchored [$gate getName] 1
}

foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
        if {[dict exists $anchors $name]} {
            dict set places [$inst getName] [dict get $anchors $name]
            dict set anchored [$inst getName] 1
        }
    }
}
for {set pass 0} {$pass < 60} {incr pass} {
    foreach inst $added {
        if {[dict exists $anchored [$inst getName]]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [net_is_wide $net]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $no_pull $name]} continue
                if {[dict exists $added_names $name]} {
                    if {![dict exists $places $name]} continue
                    lassign [dict get $places $name] x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set places [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $places [$inst getName]]} { error "eco: no place found for [$inst getName]" }
    $inst setLocation {*}[dict get $places [$inst getName]]
    $inst setPlacementStatus PLACED
}

# The reset comes from the nearest buffer of the reset tree with the same
# polarity as the synchronizer's output.
proc reconnect_nearest {net_name} {
    global block added_names tag
    set root [$block findNet $net_name]
    set loads {}
    foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $added_names [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} return
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    set best $root
    set best_distance [distance [location [net_driver $root]] $centre]
    dict for {name parity} [repeater_tree $root] {
        if {$parity} continue
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "" || [string match hold* [[$driver getInst] getName]]} continue
        set d [distance [location $driver] $centre]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $best
    }
    puts "$tag: [llength $loads] loads of $net_name taken from [$best getName]"
}

foreach port {rst_core demote_enable_n excess_valid_n
              excess_region_n[0] excess_region_n[1] excess_region_n[2]
              excess_region_n[3] excess_region_n[4] excess_region_n[5]} {
    reconnect_nearest [[dict get $net_map $port] getName]
}

# ============================================================================
# Clock leaves
# ============================================================================

# Each added flop joins the tree where its neighbours do. Old leaves carry
# the tree's own load, so a flop goes onto the nearest old leaf only where
# that leaf drives at most half the usual number of sinks for its buffer.
# Leaves that clock an SRAM keep their own balance and take no flop.
# The other flops of a branch share new leaf buffers of the tree's usual
# leaf cell and load, each at the centroid of its sinks and driven by the
# branch net that drives the nearest old leaf.
proc clock_root {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} { return [$net getName] }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$net getName] }
        set net [$input getNet]
    }
}

set leaf_nets {}
set leaf_loads [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} { incr flops } else { incr others }
    }
    if {!$flops || $others} continue
    lappend leaf_nets $net
    dict lappend leaf_loads [[[$driver getInst] getMaster] getName] [llength [$net getITerms]]
}
set usual_master ""
set usual_count 0
dict for {master loads} $leaf_loads {
    if {[llength $loads] > $usual_count} {
        set usual_master $master
        set usual_count [llength $loads]
    }
}
set usual_loads [dict create]
dict for {master loads} $leaf_loads {
    set loads [lsort -integer $loads]
    dict set usual_loads $master [expr {[lindex $loads [expr {[llength $loads] / 2}]] - 1}]
}
set leaf_size [dict get $usual_loads $usual_master]
set leaf_master [$db findMaster $usual_master]
puts "$tag: [llength $leaf_nets] old leaves, usually $usual_master with $leaf_size sinks"

proc leaf_centre {net} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set leaf_centres [dict create]
set leaf_roots [dict create]
foreach net $leaf_nets {
    dict set leaf_centres [$net getName] [leaf_centre $net]
    dict set leaf_roots [$net getName] [clock_root $net]
}

set branches [dict create]
set joined 0
foreach inst $scan_added {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set nearest ""
    set best 1e30
    foreach net $leaf_nets {
        if {[dict get $leaf_roots [$net getName]] ne $root} continue
        set d [distance [$inst getLocation] [dict get $leaf_centres [$net getName]]]
        if {$d < $best} {
            set nearest $net
            set best $d
        }
    }
    if {$nearest eq ""} { error "eco: no old leaf of $root for [$inst getName]" }
    set leaf_buffer [[net_driver $nearest] getInst]
    set sinks [expr {[llength [$nearest getITerms]] - 1}]
    if {$sinks + 1 <= [dict get $usual_loads [[$leaf_buffer getMaster] getName]] / 2} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $nearest
        puts "$tag: [$inst getName] joins [$nearest getName] ($sinks sinks)"
        incr joined
        continue
    }
    dict lappend branches [[[$leaf_buffer findITerm A] getNet] getName] $inst
}

set leaf_count 0
set clock_cells {}
dict for {branch_name members} $branches {
    set branch [$block findNet $branch_name]
    set groups [expr {([llength $members] + $leaf_size - 1) / $leaf_size}]
    set members [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $members]
    for {set k 0} {$k < $groups} {incr k} {
        set first [expr {$k * [llength $members] / $groups}]
        set last [expr {($k + 1) * [llength $members] / $groups - 1}]
        set group [lrange $members $first $last]
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $group {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set name "${tag}_clkbuf_$leaf_count"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set net [odb::dbNet_create $block "${tag}_clknet_$leaf_count"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $branch
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
        $buffer setPlacementStatus PLACED
        foreach inst $group {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $net
        }
        lappend clock_cells $buffer
        lappend added $buffer
        dict set added_names $name 1
        incr leaf_count
        puts "$tag: $name on $branch_name with [llength $group] sinks"
    }
}
puts "$tag: $leaf_count leaf buffers and $joined old leaves for [llength $scan_added] added flops"

set restore {}
foreach inst [$block getInsts] {
    if {[dict exists $added_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend restore $inst
    }
}
detailed_placement
foreach inst $restore { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved 0
foreach inst $added {
    if {![dict exists $places [$inst getName]]} continue
    lassign [dict get $places [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, abs($x - $x0) + abs($y - $y0))}]
}
puts [format "%s: added cells legalized within %.1f um of their start" $tag [expr {double($moved) / $dbu}]]

# ============================================================================
# Scan stitch
# ============================================================================

# The scan flop that a net reaches through buffers and inverters at its SI
# pin, or the lockup latch at its D pin, or the scan output port.
proc chain_next {net} {
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop $inst] }
            if {[string match DLL* $master] && $pin eq "D"} { return [list latch $inst] }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return ""
}

proc chain_lengths {} {
    global block
    set lengths {}
    set latch_chain -1
    for {set k 0} {$k < 8} {incr k} {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set count 0
        while 1 {
            lassign [chain_next $net] kind item
            if {$kind eq "port"} break
            if {$kind eq ""} { error "eco: chain $k ends after $count flops" }
            if {$kind eq "latch"} {
                set latch_chain $k
                set net [[$item findITerm Q] getNet]
            } else {
                incr count
                set net [[$item findITerm QN] getNet]
            }
        }
        lappend lengths $count
    }
    list $lengths $latch_chain
}

lassign [chain_lengths] lengths_before latch_before
puts "$tag: scan chains before: $lengths_before flops"

# Each branch's added flops go in front of the nearest old flop on one of
# its leaves, in a nearest-neighbour order that ends beside it.
set groups [dict create]
foreach inst $scan_added {
    set leaf_buffer [[net_driver [[$inst findITerm CLK] getNet]] getInst]
    dict lappend groups [[[$leaf_buffer findITerm A] getNet] getName] $inst
}
dict for {branch_name members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set anchor ""
    set best 1e30
    set parent [$block findNet $branch_name]
    set sinks {}
    foreach leaf_input [$parent getITerms] {
        if {[$leaf_input isOutputSignal]} continue
        set output [[$leaf_input getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend sinks {*}[[$output getNet] getITerms]
    }
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $added_names [$inst getName]]} continue
        set d [distance [$inst getLocation] $centre]
        if {$d < $best} {
            set anchor $inst
            set best $d
        }
    }
    if {$anchor eq ""} { error "eco: no old scan flop under $branch_name" }

    set order {}
    set left $members
    set here [$anchor getLocation]
    while {[llength $left]} {
        set pick 0
        set pick_distance 1e30
        for {set i 0} {$i < [llength $left]} {incr i} {
            set d [distance [[lindex $left $i] getLocation] $here]
            if {$d < $pick_distance} {
                set pick $i
                set pick_distance $d
            }
        }
        set inst [lindex $left $pick]
        set left [lreplace $left $pick $pick]
        set order [linsert $order 0 $inst]
        set here [$inst getLocation]
    }

    set anchor_si [$anchor findITerm SI]
    set feed [$anchor_si getNet]
    $anchor_si disconnect
    foreach inst $order {
        [$inst findITerm SI] connect $feed
        set feed [pin_net $inst QN]
    }
    $anchor_si connect $feed
    puts "$tag: [llength $order] flops under $branch_name stitched in front of [$anchor getName]"
}

lassign [chain_lengths] lengths latch_chain
if {$latch_chain != $latch_before} { error "eco: the lockup latch moved from chain $latch_before to $latch_chain" }
puts "scan chains: $lengths flops, lockup latch on chain $latch_chain"

# ============================================================================
# Dead logic
# ============================================================================

# Gates whose loads all moved to the added logic drive nothing now, and go,
# as do gates that drove only those.
set removed {}
while 1 {
    set dead {}
    foreach name [dead_logic] {
        if {$name ni $dead_before} { lappend dead $name }
    }
    if {![llength $dead]} break
    foreach name $dead {
        set inst [$block findInst $name]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        lappend removed $name
    }
}
puts "$tag: [llength $removed] cells removed: $removed"

# ============================================================================
# Routing
# ============================================================================

# Wires of nets whose pins changed or moved are removed, and the incremental
# global route and the router connect them again.
set after [layout_state]
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set key net:[$net getName]
    set touched [expr {![dict exists $before $key] || [dict get $before $key] ne [dict get $after $key]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst_key inst:[[$iterm getInst] getName]
            if {![dict exists $before $inst_key] || [dict get $before $inst_key] ne [dict get $after $inst_key]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend changed_nets [$net getName]
}
puts "$tag: [llength $changed_nets] nets rerouted"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $stage_dir/drc.rpt \
    -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

set fillers {}
foreach vt $vt_list {
    foreach master $filler_masters {
        lappend fillers [format "%s_ASAP7_75t_%s" $master [string map {VT ""} $vt]]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ============================================================================
# Record
# ============================================================================

set record [open $stage_dir/eco_limit.rpt w]
puts $record "added [llength $added]"
foreach inst $added { puts $record "  added [$inst getName] [[$inst getMaster] getName]" }
puts $record "removed [llength $removed]"
foreach name $removed { puts $record "  removed $name" }
puts $record "moved_pins [llength $moved_pins]"
foreach entry $moved_pins {
    lassign $entry iterm net
    puts $record "  moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$net getName]"
}
puts $record "rerouted [llength $changed_nets]"
foreach name $changed_nets { puts $record "  rerouted $name" }
close $record

write_stage eco_limit

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $func_sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set added_pins [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]]
report_checks -path_delay max -through $added_pins -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/setup_touched.rpt
report_checks -path_delay min -through $added_pins -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/hold_touched.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
write_clock_report $stage_dir/clock.rpt
report_design_area
