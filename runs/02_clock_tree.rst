.. ---------------------------------------------------------------------------
.. 02_clock_tree.rst
.. First clock trees and port flop arrival
.. ---------------------------------------------------------------------------

=================
02 Clock trees
=================

1. Setup
========

``flow/cts.tcl`` takes the 32 SRAM clock pins off their nets, builds the
trees from LVT buffers (BUFx4, BUFx8, BUFx12f) with clock wires priced on M5
and a skew bound of 40 ps, and then hangs each SRAM clock pin on the leaf net
of its own clock whose driver is nearest. With the tree built the SDC is read
again, so that the port budgets count from the mean arrival, and setup and
hold are repaired at SS and FF together with a hold margin of 10 ps.

2. Results
==========

The tree builder reported a skew of 24.9 ps for ``clk_core`` (9,479 sinks,
latency 329.5 to 354.4 ps, 360 buffers) and 0.8 ps for ``clk_reg``::

    [INFO CTS-0901]  Latency 329.5 - 354.4 ps, skew 24.9 ps, largest slew at a register 45.3 ps
    [INFO CTS-0901]  Latency 109.4 - 110.1 ps, skew 0.8 ps, largest slew at a register 20.0 ps

The port flops (DR-12) arrive within 27 ps of the mean, against the 58.8 ps
(5% of the period) allowed. The table below gives the clock report of the
stage (``build/cts/clock.rpt``).

===========  ======  ========  ==========  ===================  ===================
Clock        Corner  Mean ps   Spread ps   Port flops, worst    Credit flops
===========  ======  ========  ==========  ===================  ===================
clk_core     SS      354.9     128.7       -26.8 (lane 0 capt.) -26.7, -26.6
clk_core     FF      215.7     77.9        -18.4 (lane 0 capt.)
clk_reg      SS      106.8     0.7
===========  ======  ========  ==========  ===================  ===================

The table below compares placement and clock tree stages.

==================  ===========  ===========
Figure              Placement    Clock tree
==================  ===========  ===========
Setup WNS (ps)      +60.5        +14.1
Setup TNS (ps)      0            0
Hold WNS (ps)       not timed    +10.0
Hold buffers        0            2,969
Cell area (um2)     37,229       37,458
==================  ===========  ===========

3. Open
=======

The spread of register arrivals at SS is 128.7 ps, far over the tree
builder's 24.9 ps, so ``scripts/check_clock.py`` fails on it. The latest
registers arrive at 449 ps. They were not traced in this run. The first
tree, before the histogram channel was widened, also hung two shadow tag
SRAMs of bank 1 on a leaf that reached them at 190 ps, 140 ps before the
mean of the flops. Hold repair added almost 3,000 buffers, most of them for
the FF corner. Both need a look before sign-off.
