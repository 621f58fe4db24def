# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replaces plain flops by their SDFH scan twins
# ----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and flavour. Both have QN
# only, so the chains invert from flop to flop. The asynchronous-reset flops
# of the reset synchronizers have no twin and stay out of the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $old_master -> drive flavour]} continue
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$new_master eq "NULL"} {
        error "scan twin of $old_master is not loaded"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] \
            && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend unswapped "[$inst getName] ([$master getName])"
    }
}
puts "scan swap: $swapped flops, [llength $unswapped] left plain"
foreach entry $unswapped { puts "  plain: $entry" }
