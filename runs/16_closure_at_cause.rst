.. ---------------------------------------------------------------------------
.. 16_closure_at_cause.rst
.. Shift-mode hold, units at their planned places, new layout
.. ---------------------------------------------------------------------------

=====================================
16 Shift-mode hold and planned places
=====================================

1. Shift-mode hold on mission data pins
=======================================

In runs 10 to 12 the shift ECO round put 611 to 633 hold buffers on 49
``u_regs.core_*`` data pins, up to twelve in series (440 ps) on one path,
and mission setup at SS fell from +66.1 ps after routing (run 11) to
+20.7 ps. Those pins are the D inputs of scan flops clocked by ``clk_core``,
fed from ``clk_reg`` registers, and they were checked in shift mode with
``scan_en`` held high.

The scan flop's Liberty explains why. Pin D of ``SDFHx1`` carries two hold
and two setup checks conditioned on SE low, and a third of each with no
condition at all::

    sdf_cond : "adacond0";  timing_type : hold_rising;   when : "(!SE * SI)";
    sdf_cond : "adacond1";  timing_type : hold_rising;   when : "(!SE * !SI)";
                            timing_type : hold_rising;
                            timing_type : setup_rising;

Case analysis removes the first two, but the unconditioned check stays. In
shift mode the two clocks are one tester clock, and the ``clk_reg`` tree
reaches its flops about 200 ps before the ``clk_core`` tree, so every path
from a ``clk_reg`` flop into a ``clk_core`` D pin asked for up to 182 ps of
hold that the flop never needs, because it loads SI while SE is high.

The shift constraints now leave hold off, from each clock, the D pins of
the other clock's scan flops, found by query (``all_registers -clock`` and
the cell's reference name). Setup on those pins stays bounded by the shift
period, and every SI pin and the lockup latch stay timed. The scan shift
simulation of the routed netlist (``make scan-shift``, all eight chains)
is the proof that the chains shift with D left free. On the old layout the
shift round then found one miss only, on ``scan_out[3]``.

The new layout showed the second cause. ``scan_out[2]`` is the end of the
chain that crosses into ``clk_reg`` through the lockup latch, and it was
timed from the mean arrival of ``clk_core``. Its hold missed by 77.3 ps,
and the eleven buffers that the shift round put on it then broke the
mission bound of the crossing by 2.5 ps. Each scan port now counts from the
mean arrival of the clock of the flop it meets, found by query, in both
modes, and the shift round has nothing to repair. The crossing entry for
``scan_out`` in the sign-off configuration matched nothing after this and
was removed.

2. Units at the bus plan's places
=================================

The bus plan check found the arbiter's E1 registers, the selector and the
demotion unit far from their planned places, and the lane heads,
histogram clear and excess buses at 352, 244 and 220 um against 210, 140
and 100 um. ``make bus-plan`` now fails a span more than 20% over its
planned length, and it failed on the layout of a47fe2a::

    bus_plan: mismatch: bus 'lane heads' spans 352 um, over its planned 210 um by more than 20% (252 um)
    bus_plan: mismatch: bus 'histogram clear' spans 244 um, over its planned 140 um by more than 20% (168 um)
    bus_plan: mismatch: bus 'excess' spans 220 um, over its planned 100 um by more than 20% (120 um)
    bus_plan: FAIL, 3 mismatches

Eight placements were tried, each from the same netlist to the routed
block, with regions for global placement only. The table gives the routed
setup and hold, the overflow that the repair step's incremental global
route first met, the wire length and the buses outside the tolerance. The
register access bus, planned at 310 um, missed in almost every trial,
because its own places give 370 um (bus plan, section 3).

.. table:: Region trials

   ===== ===================================== ====== ====== ======== ========= ======================================
   Trial Regions beyond ports and trackers     Setup  Hold   Overflow Wire (um) Spans over plan
   ===== ===================================== ====== ====== ======== ========= ======================================
   1     west strip, whole east strip          +69.3  +7.8   30       540,913   histogram clear 193, register 377
   2     west, south band, east split          +6.7   +0.7   16,917   766,619   none, but bus slack -1.9 ps
   3     west, south band, whole east strip    -11.5  +7.6   22,847   700,385   not traced
   4     west, south band, selector only       +35.5  +1.2   6,239    641,827   not traced
   5     west, selector and histograms north   +59.1  +8.9   8        501,074   excess 162, register 397
   6     as 5, demotion unit south             +54.8  +1.8   733      538,305   budget and count 204, register 371
   7     west, east strip without resident     +60.3  +9.4   133      542,221   histogram clear 175, budget 228
   8     as 5, demotion and resident south     +43.0  +8.3   526      546,537   register 375
   ===== ===================================== ====== ====== ======== ========= ======================================

A region over the south band for the register port and the sequencer
(trials 2 to 4) overflowed the repair step's global route by thousands of
tracks, so the register port follows its pins. Trial 8 was kept: the west
strip holds the lanes and the arbiter, and the east strip is split 20 um
below the histogram column, with the selector and histogram banks north of
the split and the demotion unit and resident counts south of it. The plan's
places table now gives these regions, and the register buses are planned
at 370 um, with review entry R3-1.

3. Hold at FF
=============

On the new layout routing left hold at 8.9 ps at FF, under run 14's 9.4 ps,
and the mission ECO round, which repaired under 5 ps, did nothing. It now
repairs under 10 ps. That took 1,461 hold buffers (2,055 at a 12 ps
margin), and ended at 11.4 ps in the flow.

4. Static IR drop
=================

On the layout of commit b6ec5aa the sign-off ir check gave 2.622% of VDD,
over run 14's 2.614%. The worst point stayed on the budget SRAM of the
resident counts (16.52 mV against 16.47), which the demotion and resident
logic now surrounds. The M5 straps over the two 64x28 SRAMs went from
1.35 um to 0.675 um, which again doubles their crossings with the single
M6 strap of each supply, and ``--only power,ir`` on the rebuilt layout
(commit 91c26e8) gave VDD 2.46% and VSS 2.49%, with no router violation.

5. Results
==========

The whole flow ran again from the committed files of commit b6ec5aa. The
table compares the sign-off figures (``--only logic,timing,layout,decks``)
with run 14.

===============================  ==============  ==============
Figure                           Run 14          This run
===============================  ==============  ==============
Setup slack, func SS (ps)        +20.7           +53.6
Hold slack, func FF (ps)         +9.4            +11.4
Hold slack, func SS (ps)         +30.3           +33.4
Setup slack, shift SS (ps)       +1,052.7        +1,045.4
Shift ECO round                  633 buffers     nothing to repair
Mission ECO round                245 buffers     1,461 buffers
Excepted endpoints               184             264
Clock skew at registers (ps)     29.2            31.3
Port flip-flop offset (ps)       11.5            8.8
IR drop, VDD                     2.614%          2.622%
Power (mW)                       150.38          150.40
Placed cells                     53,311          54,327
Wire length (um)                 489,637         531,414
Least bus slack (ps)             87.7 (lanes)    53.6 (grant)
===============================  ==============  ==============

Mission setup at SS is 53.6 ps, not the 66 ps of run 11. The worst paths
are inside the units that the regions now hold, for example from
``u_res.fold_region[1]`` to ``u_res.candidate[0]`` in the south part of the
east strip, from the tracker 0 tag SRAM to its meta SRAM, and from
``u_sel.search_index[1]`` to ``u_sel.running_sum[29]``. Trial 1, with one
region over the whole east strip, routed at +69.3 ps but left the
histogram clear bus at 193 um.

6. Not checked
==============

The 1,461 mission hold buffers were not traced to their endpoints. The
sign-off figures above come from a partial run, and the whole run on this
layout is recorded in run 17.
