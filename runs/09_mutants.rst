.. ---------------------------------------------------------------------------
.. 09_mutants.rst
.. Mutant survivors answered by the testbench
.. ---------------------------------------------------------------------------

=================
09 Mutants
=================

1. Cause
========

The first mutants run on the complete RTL passed its bars, but left seven
survivors, four in the draw over all modules and three in control logic::

    survivor 4 (all): rtl/tpe_demote.sv:87: 'build_valid & (build_region == 6'(r))' stuck at 1, in the logic of u_dem.available
    survivor 5 (all): rtl/tpe_selector.sv:194: the case match for 'if (walk_start) begin' stuck at 1, in the logic of u_sel.window
    survivor 19 (all): rtl/tpe_sram_256x128.sv:15: u_shd1.gen_tag[1].u_tag_ram.write_data[124] stuck at 1 at pin wd_in of u_shd1.gen_tag[1].u_tag_ram.u_macro
    survivor 28 (all): rtl/tpe_demote.sv:100: u_dem.build_valid inverted in 'build_valid && build_region == 6'(r)', in the logic of u_dem.excess
    survivor 102 (control): rtl/tpe_access_arb.sv:202: '~sample_pop[bank]' stuck at 1 in 'count[2] & ~sample_pop[bank]', in the logic of u_arb.sample_full
    survivor 105 (control): rtl/tpe_regs.sv:342: 'core_state == CORE_COLLECT' inverted, in the logic of u_regs.core_rdata
    survivor 107 (control): rtl/tpe_resident.sv:305: u_res.budget_read_done stuck at 1 as the condition of 'reg_rd_value <= budget_rdata;', in the logic of u_res.reg_rd_value

Mutants 4 and 28 sit in the excess logic of regions 26 and 61, and no run
gave those regions an excess. Mutant 19 writes a one into bit 28 of a way
slot, which the bench did not look at. Mutant 102 drops a sample that meets
a full sample queue in the cycle that the queue is popped, and the bench
took every lost unbounded sample as a possible drop. Mutant 105 reloads the
read data after the collect state, so a write acknowledge carried the
register's value, and the bench read ``reg_rdata`` only for reads.

2. Fix
======

Each survivor that changes an output got a test or a check in the bench.
The table below gives them.

=======  ============  ==========================================================
Mutant   Caught by     Test or check
=======  ============  ==========================================================
4        epoch_demote  a fourth walk with every region over a budget of four
                       rows, after which each region's demotions must equal its
                       excess
28       epoch_demote  a fifth walk with region 61 alone over budget while the
                       migration engine stalls, after which STATUS must still
                       report demotions owed
19       every run     bits [31:26] of every written way slot must be zero
102      stress        a burst of one sample a cycle into one shadow bank,
                       granted at E1, with both sample queues followed edge by
                       edge, so every drop is known in advance
105      every run     a write acknowledge must carry ``reg_rdata`` zero
=======  ============  ==========================================================

Mutant 28 only shows when a build of its region is followed by a clocked
cycle without a build, and the fourth walk met that in two seeds of six. A
pop that finds the migration queue full leaves such a cycle every time, so
the stalled walk catches it in every seed tried. Region 61 is the region of
the draw.

The stress run now also presents 16 accesses without a credit on lane 1
while its queue is surely full, and ``LANE_DROP`` must count all of them.
Every run follows the eight queues of both tracker banks from the meta-macro
trace and checks each demotion against the lowest queue holding a demotable
page. These checks were seen to fail on copies of the tracker bank with the
level rule removed, with the scan started at queue 1, and with a wrong head
after a pop::

    BENCH ERROR cycle 15233: bank 0 demoted row 143 although its level 2 is above its queue 0
    BENCH ERROR cycle 14341: bank 0 demoted row 630 although row 145 (region 3, level 0) waits on queue 0, below queue 1
    BENCH ERROR cycle 2071: queue follower bank 0: no queue state explains the pop (tag write 0 row 0, meta write 1 row 0 next 2)

Runs with other seeds (20 seeds of every run, random start) showed two
faults of the bench, both present before this round. The tails run judged
expiry with a TICK setting written after the row's last access, and
epoch_window resumed conflict-free traffic two cycles after a conflicting
stretch, with the lanes still backed up. The expiry judgement now gives up
on rows last touched before a TICK write, and the stretch is followed by 16
idle cycles. All 160 runs then passed.

3. Results
==========

The table below compares the sign-off runs (``--only mutants,coverage -j
4``) before and after, with the same draw.

=======================  ===========  ===========
Item                     Before       After
=======================  ===========  ===========
all modules (bar 26/30)  26 of 30     29 of 30
control (bar 14/20)      17 of 20     19 of 20
lines                    99.886 %     99.886 %
branches                 98.416 %     98.416 %
=======================  ===========  ===========

The eight runs take 4.7 s together in Verilator, up from 1.7 s, mostly in
epoch_demote, which now runs six walks.

4. Survivors left
=================

Mutant 5 sets window flag 0 on every walk-clock edge in the idle state. That
clock runs in the idle state only when ``walk_start`` or the reset is high,
and ``walk_start`` sets the flag there anyway, so the mutant changes nothing
while ``scan_en`` is low. The coverage report lists the else arm of the
same ``if`` as never reached.

Mutant 107 reloads ``reg_rd_value`` with the budget macro's read data on
every cycle without a count read. The register side samples that value only
in the collect cycle in which ``res_rd_ack`` is high, which is the cycle after
the value was loaded, so the reload never reaches an output.

Both are equal to the RTL at the outputs, and the proof did not finish in
its minute.

5. Open
=======

The specification does not state that bits [31:26] of a way slot are zero,
nor what ``reg_rdata`` holds in a write acknowledge. The bench now takes
both as zero, which is what the RTL does.

``STATUS[2]`` reads zero once ``CTRL[1]`` is cleared, although the demotion
unit still holds the region's excess (the bit is ``demote_active``). With
region 61 owing 9 pages after the fifth walk, ``CTRL`` written as 0 made
``STATUS`` read 0x1. The interface names the bit "demotions owed" and does
not say which is meant, so the bench leaves that case out.
