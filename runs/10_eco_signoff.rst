.. ---------------------------------------------------------------------------
.. 10_eco_signoff.rst
.. ECO rounds and the sign-off checks run again
.. ---------------------------------------------------------------------------

============================
10 ECO and sign-off again
============================

1. Cause
========

After runs 07 and 08 the route stage met setup and hold in mission mode, but
shift mode was never repaired. The flow times one SDC, the mission
constraints with ``scan_en`` free, where ``clk_reg`` and ``clk_core`` are
false paths for hold. In shift mode both clocks are one 10 ns clock and are
timed together, so the register port's held request fields into the core
(``u_regs.held_*`` to ``u_regs.core_*``, launched by the short ``clk_reg``
tree) missed hold by up to 161 ps in run 06, and the chain that ends in
``clk_reg`` missed its output hold at ``scan_out[2]``.

2. Fix
======

``make eco`` runs ``flow/eco.tcl`` on the routed database once for each
mode, mission mode first. A round extracts the layout (or reads a sign-off
run's SPEF), reads the mode's SDC after the parasitics, and repairs only
what misses: slew, capacitance and fanout, setup under 0 ps, hold under
5 ps. The nets whose pins changed or moved lose their wires, and the
incremental global route and the router connect them again before fill. A
round with nothing to repair writes the database unchanged. ``build/final``
now takes the database of the last round.

The first version read the extraction without ``-for_timing``, so the timer
saw no wires and reported hold misses that were not there (-20.9 ps in
mission mode). The repair also fell back to placement estimates in that
case.

The table below gives the two rounds on the layout of run 08.

=====================  =================  =================
Figure                 Mission round      Shift round
=====================  =================  =================
Setup WNS before (ps)  +56.4              +979.4
Hold WNS before (ps)   +8.8               -137.5
Repairs                none               611 hold buffers,
                                          49 endpoints
Nets rerouted          0                  850
Router faults          0                  0 (3 rounds)
Hold WNS after (ps)    +8.8               +10.1
Cell area (um2)        36,778             36,833
=====================  =================  =================

3. Sign-off
===========

The failing groups of run 06 ran again on the new layout with
``--only structure,crossings,slack,clocks,electrical,power,ir``
(``build/signoff_fix``). All seven passed::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    figures: power_mw=150.51 period_ns=1.176 setup_slack_ns=0.0613 hold_slack_ns=0.010134

The layout and logic checks ran as well on the same layout
(``--only size,equiv,rtl,placement,macros,grid,routing,drc,lvs,corners,``
``parasitics,sdc,constrained,exceptions``, ``build/signoff_layout``), and
all 14 passed. The wire length fell from 786,340 um in run 06 to
482,530 um.

The table below compares the figures with run 06.

=============================  ==============  ==============
Figure                         Run 06          This run
=============================  ==============  ==============
Setup slack, worst (ps)        +51.9           +61.3
Hold slack, worst (ps)         -161.0          +10.1
Hold slack, mission FF (ps)    -10.4           +10.1
Clock skew at registers (ps)   134.7           23.9
Port flip-flop offset (ps)     53.8            14.0
Clock pin slew, TT (ps)        188.7           27.2
IR drop, VDD                   3.002%          2.997%
Power (mW)                     150.85          150.51
=============================  ==============  ==============

4. Unchecked
============

The IR drop passes with 0.1 mV to spare. Its worst points are the supply
pins of the two 64x28 SRAMs in the south-east corner, whose macro grid meets
one M6 strap each. The shift-mode hold misses are repaired with buffers on
functional data pins that shift mode does not use. Gate-level simulation was
not run again, since the bench did not build.
