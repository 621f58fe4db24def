.. ---------------------------------------------------------------------------
.. 08_bank_logic.rst
.. Tracker bank logic in its channel and global route overflow
.. ---------------------------------------------------------------------------

=========================
08 Tracker bank logic
=========================

1. Cause
========

Global routing left 18 to 42 tracks of overflow before detailed routing in
every run. The place moved between runs, to the south edge of the shadow
field or the east edge of the bank 0 tag macro, but on the rebuild of run 06
and after run 07 all of it lay at the south mouth of the tracker channels,
on M3, one track over on each gcell edge::

    V cap 28 use 29 (44.4600,55.8600)-(45.0300,56.4300)
    V cap 28 use 29 (54.7200,56.4300)-(55.2900,57.0000)
    H cap 8  use 9  (41.0400,63.8400)-(41.6100,64.4100)   (tag macro pin edge)

The nets over those edges join the bank's flip-flops in the channel to
logic in the south band under it (``u_trk0.head[*]`` to mux cells at
y = 50 um, next-state logic at y = 38 to 55 um). A count of the placed cells
showed the channel above its mouth holding flip-flops and taps alone, and
some 1,500 cells of the bank's read muxes and next-state logic packed under
the mouth. The placement picture shows the same.

The floorplan gives each bank's flip-flops a region over its channel for
global placement. The placer keeps every other cell out of a region, so the
bank's own logic could not follow its flip-flops in. Every net between them
then crossed the mouth, where M3 is the only vertical layer below the
macros' obstruction.

2. Fix
======

``flow/regions.tcl`` now marks each combinational cell with the unit whose
registers or SRAM inputs it feeds, walking back from them, and puts every
cell that feeds only one tracker bank into that bank's group: 3,929 cells for
bank 0 and 4,007 for bank 1, besides 985 flip-flops each. The regions still
steer global placement only.

3. Trials
=========

The other ideas were judged at global route after the clock tree, each on
the flow of run 07. The table below gives the overflow of each.

============================================  ========  =========================
Trial                                         Overflow  Where
============================================  ========  =========================
Channel 14 um (run 07)                        18        bank 0 mouth, tag pin edge
Channel 18 um                                 10        both mouths
Channel 22 um                                 16        both mouths, setup -0.0 ps
Channel 18 um, no mouth blockages             38        both mouths, lower
Channel 18 um, M5 and M7 adjusted as M6       9         both mouths, all on M3
Channel 14 um, bank logic in its region       0
============================================  ========  =========================

A wider channel only moved the overflow, so the channel stays at 14 um.

4. Results
==========

The table below compares the route stage before and after (extracted, SS and
FF).

===============================  ==============  ==============
Figure                           Run 07          Bank logic in
                                                 its region
===============================  ==============  ==============
GR overflow, first route         18              0
GR overflow after repair         49              0
GR demand (tracks)               1,365,664       838,823
Detailed route faults            0               0
Router rounds to no fault        8               5
Setup WNS (ps)                   +33.7           +56.4
Hold WNS, FF (ps)                +3.7            +9.0
Register spread, SS (ps)         34.3            25.0
Utilization                      53.0%           52.6%
===============================  ==============  ==============

5. Unchecked
============

The marking follows data pins only. Logic that feeds both banks, or a bank
and another unit, stays outside the regions. The tightest area left after
global routing is at (208, 8) um, beside the shadow bank 1 tag macro, at
120% of what detailed routing can fill.
