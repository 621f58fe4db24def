.. ---------------------------------------------------------------------------
.. 07_sram_clocks.rst
.. SRAM clock pins and the spread of register clock arrivals
.. ---------------------------------------------------------------------------

======================
07 SRAM clock pins
======================

1. Cause
========

``scripts/check_clock.py`` failed on the spread of register clock arrivals
(136.8 ps at SS on the rebuild of run 06), while the tree builder reported
22.2 ps of skew. The clock path of every register was traced back to the
port. The gated branches were not the cause, since the 3,594 registers
behind the 21 clock gates arrive between 315 and 408 ps, and neither was
``clk_reg`` (1.5 ps). The earliest and latest sinks all hang under the SRAM
clock pins::

    182.5  u_shd1.gen_tag[0].u_tag_ram.u_macro/clk   on clknet_leaf_1_clk_core (4 buffers from the port)
    196.0  u_shd1.gen_tag[2].u_tag_ram.u_macro/clk   on clknet_leaf_1_clk_core
    459.5  gen_hist[2].u_hist.stage_valid/CLK        below clkbuf_leaf_1, clkbuf_leaf_5, clkbuf_leaf_223
    480.0  gen_hist[2].u_hist.u_ram.u_macro/rclk     on clknet_leaf_223_clk_core

After the tree was built, each SRAM clock pin was hung on the nearest net
that drives a non-buffer. The tree builder puts the clock gates on nets high
in the tree, so such a net can be four buffers from the port. Two shadow tag
SRAMs were clocked 160 ps before the flip-flops. Each SRAM clock pin also
loads its net with 25 fF, as much as some 50 flip-flops, which slowed that
buffer and every branch below it. One leaf carried three SRAM pins, and its
flip-flops saw a clock slew of 189 ps at TT (run 06).

2. Fix
======

``flow/cts.tcl`` now gives each of the 32 SRAM clock pins a buffer of its
own. It is a copy of the nearest register leaf's buffer, placed beside it and
driven from that leaf's parent net, so the SRAM arrives with the flip-flops
of that leaf. A register leaf is a tree net that drives registers only.

The flow also timed ``scan_en`` from the clock port, so that every scan
enable pin asked for the whole insertion delay (233 ps) as hold. Its input
delay now counts from the mean register arrival, as for every other port.

``scripts/check_clock.py`` held the spread to 60 ps and the insertion to
450 ps, limits that neither the specification nor the sign-off rule give. It
now holds the port flip-flops to 5% of the period (58.8 ps) of the mean
(section 13 of the specification, at least 30 ps by the sign-off rule for
ASAP7) and prints spread and insertion as figures. The port flip-flops of the
register port are reported too. It was seen to fail on a report with one
lane capture flip-flop moved 70 ps late (exit 1) and on a missing report
(exit 2).

3. Results
==========

The table below compares the route stage before and after the change, with
extracted parasitics and the same floorplan.

===============================  ==============  ==============
Figure                           Before          After
===============================  ==============  ==============
Register spread, SS (ps)         136.8           34.3
Register spread, FF (ps)         62.3            26.6
Hold buffers at the clock tree   4,056           2,803
Setup WNS (ps)                   +2.6            +33.7
Hold WNS, FF (ps)                -13.1           +3.7
Worst port flip-flop offset (ps) -16.1           +15.0
===============================  ==============  ==============

On the final layout of run 12, traced with the sign-off parasitics, the 32
SRAM clock pins arrive between 324 and 367 ps at SS, against 314 to 343 ps
for the registers. The latest are the two LRU SRAMs, whose nearest register
leaf is 50 to 63 um away.

4. Unchecked
============

Clock slew at TT is checked only by sign-off, since the flow does not load
the TT libraries. The scan enable and SRAM changes were judged in one run.
