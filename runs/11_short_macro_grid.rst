.. ---------------------------------------------------------------------------
.. 11_short_macro_grid.rst
.. Supply straps over the 64x28 SRAMs and the IR drop
.. ---------------------------------------------------------------------------

=========================
11 Short SRAM supply grid
=========================

1. Cause
========

The static drop on VDD passed in run 10 with 0.1 mV to spare (2.997%, 3%
allowed). Its worst points were the two 64x28 SRAMs of the resident counts
in the south-east corner, while the grid around them stayed near 5 mV::

    u_res.u_budget_ram.u_macro  (254.419, 5.280)   18.88 mV
    u_res.u_count_ram.u_macro   (254.419, 13.920)  17.87 mV
    worst point elsewhere       gen_hist[1] SRAM   11.7 mV

These SRAMs are 6 um tall. Their M5 straps (pitch 2.7 um) meet a single
M6 strap of each supply, so all the SRAM's current passes the vias of that
one crossing. The macro grid snaps to 2.16 um and the M6 straps repeat every
5.4 um, so no place in the column lets a 6 um SRAM meet two of them.

2. Fix
======

``flow/pdn.tcl`` now gives every macro less than two M6 pitches tall a
macro grid of its own with M5 straps at 1.35 um, twice as many vias to M4
and to M6. The taller SRAMs keep their grid.

3. Results
==========

The table below compares the sign-off IR check (``--only power,ir``) and
the flow's figures before and after.

===============================  ==============  ==============
Figure                           Run 10          Short grid
===============================  ==============  ==============
IR drop, VDD                     2.997%          2.614%
Worst VDD point (mV)             18.88           16.47
Power (mW)                       150.51          150.38
GR overflow                      0               0
Setup WNS after routing (ps)     +56.4           +66.1
Hold WNS after routing (ps)      +9.0            +3.9
Hold WNS after ECO (ps)          +10.1           +9.9
Mission ECO round                nothing         245 hold buffers
Shift ECO round                  611 buffers     633 hold buffers
Router faults after ECO          0               0
===============================  ==============  ==============

4. Unchecked
============

The two SRAMs still hold the worst points of both supplies (VSS 16.3 mV at
the count SRAM). The SRAM power is the Liberty figure and the
specification's 0.5 mW, so the drop is an estimate.
