.. ---------------------------------------------------------------------------
.. 06_signoff_first.rst
.. First whole sign-off run of the routed block
.. ---------------------------------------------------------------------------

======================
06 First sign-off run
======================

1. Run
======

The whole sign-off ran once on the layout of the full rebuild from the
committed RTL (route stage of ``make route gds``, 43,418 synthesized cells),
with ``signoff run signoff/tpe.toml -j 4``. It took 30 minutes. The verdict
was::

    SIGNOFF FAIL tpe (not signed off): 22 passed; failed: gatesim, structure,
    crossings, ir, slack, clocks, record

Bench, coverage, mutants, design, equivalence with the synthesized netlist,
proof against the RTL, placement, grid, routing, DRC, LVS, power, the SDC
checks and the goals passed (access rate 1, page write latency 6 cycles,
histogram write latency 7 cycles).

2. Failing checks
=================

The table below gives each failing class with its worst figure, the cause and
the fix that followed.

=============  ============================  ==========================================  ===============================
Check          Worst figure                  Cause                                       Fix
=============  ============================  ==========================================  ===============================
clocks         clock pin slew 188.7 ps at    three SRAM clock pins (75 fF) hung on one   one buffer for each SRAM clock
               TT (60 allowed), 210 pins     leaf after the tree was built               pin (run 07)
slack, func    hold -10.4 ps at FF, 11       63 ps of skew between neighbouring flops    the same, the skew fell to
               scan data pins in             under a tree branch that two SRAMs loaded   23 ps
               ``gen_hist[1]``
slack, shift   hold -161 ps at SS, 51 data   clk_reg to clk_core paths are timed as      ECO round in shift mode (run 10)
               pins of ``u_regs.core_*``     synchronous in shift mode, and the flow
                                             repairs only the mission constraints
slack, shift   output hold -53 ps at FF,     chain end in clk_reg against scan_out       ECO round in shift mode
               ``scan_out[2]``               budgeted from the clk_core mean
ir             VDD drop 3.002% (3 allowed)   south-east corner beside the budget SRAM    run again on the new layout
structure      1 latch, 23 constant outputs, lockup latch, fixed command bits and        ``[[allow]]`` entries with
               26 unread inputs              address offsets were not listed             reasons
crossings      83 crossings unlisted         register port handshake, held fields and    ``[[crossing]]`` entries with
                                             read data, a chain end at ``scan_out``      reasons
gatesim        the bench does not build      ``tb/tpe_tb_pkg.sv`` line 509, a working    none in the layout
                                             copy of the bench under change
record         no row in runs/signoff.csv    not recorded yet                            ``--record`` when asked
=============  ============================  ==========================================  ===============================

Some lines of the report::

    fail slew/func/TT: 188.67 ps (at most 60), gen_hist[2].u_hist.stage_row[4]$_DFF_P_/CLK; 210 of 9567 pins over
    fail hold/func/FF: -0.010403 ns (at least 0), gen_hist[1].u_hist.clr_data[33]$_DFF_P_/QN to
        gen_hist[1].u_hist.clr_data[32]$_DFF_P_/SI; 11 of 21268 endpoints miss
    fail hold/shift/SS: -0.16101 ns (at least 0), u_regs.held_wdata[4]$_DFFE_PP_/QN to
        u_regs.core_wdata[4]$_DFFE_PP_/D; 51 of 21269 endpoints miss, by 7.342 ns in all
    fail output_hold/shift/FF: -0.053209 ns (at least 0), u_regs.rdata_out[31]$_SDFF_PP0_/QN to scan_out[2]
    fail drop/VDD: 3.0022 % (at most 3), 18.9 mV at u_res.u_budget_ram.u_macro (254.419, 5.28)

3. Figures
==========

The table below gives the main figures of the run.

=========================  ==============
Figure                     Value
=========================  ==============
Setup slack (worst mode)   +51.9 ps
Hold slack (worst mode)    -161.0 ps
Timed endpoints            42,716
Cell area                  8,223.9 um2
Wire length                786,340 um
Power (SS, workload)       150.85 mW
=========================  ==============

4. Unchecked
============

Gate-level simulation did not run on the final netlist, because the bench
did not build. The TT corner is timed only by sign-off, since the flow
repairs at SS and FF.
