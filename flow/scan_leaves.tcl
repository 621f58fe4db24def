# ----------------------------------------------------------------------------
# scan_leaves.tcl
# Scan chain order by clock leaf after the tree
# ----------------------------------------------------------------------------

# A scan input is driven straight by the previous flop's output, so a link
# between two leaves of the tree holds only the clock-to-output less the
# skew between them. Each chain keeps its flops and its ends, and its
# core-clock part is reordered so that the flops of one leaf follow each
# other, leaves in the order in which the placement walk met them first.
# The flop before the lockup latch or the scan output stays last, so no
# chain ends on a synchronizer's first stage.

set block [ord::get_db_block]

# The next chain element behind a net, through the repair's buffers: a
# scan flop's SI pin, or the lockup latch or scan output port that ends the
# core-clock part. The net that feeds it comes along. The last flop keeps
# its place, so the wiring to the end stays as it is.
set chain_buffers {}
proc scan_load {net} {
    global chain_buffers
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set repeaters {}
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list end $bterm $net] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} { return [list flop $inst $net] }
            if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} { return [list end $iterm $net] }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend repeaters [[$inst findITerm Y] getNet]
                lappend chain_buffers [$inst getName]
            }
        }
        lappend queue {*}$repeaters
    }
    return ""
}

set links 0
set leaf_links_before 0
set leaf_links_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head_net ""
    set flops {}
    set end_iterm ""
    while {1} {
        lassign [scan_load $net] kind object feed
        if {$head_net eq ""} { set head_net $feed }
        if {$kind eq "end"} { set end_iterm $object; break }
        if {$kind ne "flop"} { error "scan_leaves: chain $chain breaks after [llength $flops] flops" }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {[llength $flops] > 100000} { error "scan_leaves: chain $chain loops" }
    }

    set leaf_of [dict create]
    set order {}
    foreach flop [lrange $flops 0 end-1] {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {![dict exists $leaf_of $leaf]} { lappend order $leaf }
        dict lappend leaf_of $leaf $flop
    }
    set ordered {}
    foreach leaf $order { lappend ordered {*}[dict get $leaf_of $leaf] }
    lappend ordered [lindex $flops end]

    set previous_leaf ""
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {$leaf ne $previous_leaf} { incr leaf_links_before }
        set previous_leaf $leaf
    }

    set previous $head_net
    set previous_leaf ""
    foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        set leaf [$flop findITerm CLK]
        if {[$leaf getNet] ne $previous_leaf} { incr leaf_links_after }
        set previous_leaf [$leaf getNet]
        incr links
    }
}
# Buffers left with no load are removed, pairs of inverters too.
set removed 0
set pass 1
while {$pass} {
    set pass 0
    foreach name [lsort -unique $chain_buffers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            incr removed
            set pass 1
        }
    }
}
puts "scan_leaves: $removed chain buffers left without a load removed"
puts "scan_leaves: $links flops in $scan_chains chains, links between leaves $leaf_links_before -> $leaf_links_after"
