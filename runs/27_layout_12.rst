.. ---------------------------------------------------------------------------
.. 27_layout_12.rst
.. Release 1.2 layout before the recovery stage
.. ---------------------------------------------------------------------------

=================================================
27 Release 1.2 layout before the recovery stage
=================================================

The release 1.2 RTL, the demotion limit rolled in (commit 0d2e94d) and the
clock gates (commit ac3fcca), was taken through the whole flow of commit
68e4bf2 with the floorplan, macro places, pin places, power grid, bus plan
and unit regions of release 1.0.1. The layout of the repair rounds, before
the recovery stage, was judged by the sign-off command on its own
(``signoff run signoff/tpe.toml -D layout=eco/shift --only
power,slack,size,placement``) and split by ``make power-groups``. A clean
checkout of 68e4bf2 built it for run 29, and the sign-off ran on that
checkout's database before its recovery stage, so these figures are
those of the release's layout before recovery. The roll-in and the gates are measured here apart
from the recovery that follows (run 28).

1. Layout
=========

The die stays 305.856 by 236.25 um (72,258 um2), and the cell area falls
from 8,069.94 to 7,646.90 um2 (52.3% utilization with the macros), and
every pin stands where release 1.0.1 placed it.
The limit's 53 registers and 34 cells of their logic stand in their region
beside the grant's driver. The tree carries 37 clock gates, 16 of them new.
Each gated flip-flop's clock arrives at SS within 31.3 ps of the
flip-flops that feed it, inside the 39.9 ps skew of the ungated sinks
(``make check_gate_clock``). Hold was read by class and repaired once
after routing with 248 buffers, each named with its path (run 26).

2. Power by group
=================

The split is at the sign-off's setting, SS with the activity of the
workload run, on the same script as run 25.

.. table:: Power by group, mW, release 1.1.1 (run 25) and release 1.2 before recovery

   =================== ======= ===========
   Group               1.1.1   1.2 before
   =================== ======= ===========
   clock network         8.022       5.899
   registers             0.695       0.710
   combinational logic   3.566       3.424
   macros              138.238     138.258
   total               150.522     148.291
   standard cells       12.284      10.033
   =================== ======= ===========

The flip-flops' clock pins draw 3.616 mW, against 5.135 mW in release
1.1.1. The ungated flip-flops fall from 6,028 in 413 groups to 2,931 in
299 groups, whose clock pins draw 2.446 mW. The new gates' enable duty in
the workload, by the sign-off's activity, is 0.40 on each lane queue, 0.45
on the fold buffers, 0.46 on the serve registers, 0.54 on the tracker queue
state (the 2,048-cycle sweep counts), 0.49 on ``SAMPLES`` and under 0.001 on
the limit, the result registers and the other five counters, which open
under reset and on their events (``make enable-duty``).

3. Timing and counts
====================

.. table:: Sign-off figures before recovery

   ============================= ==============
   Figure                        1.2 before
   ============================= ==============
   setup at SS, func             +43.9 ps
   setup at SS, shift            +1,040.9 ps
   hold at FF, both modes        +4.6 ps
   hold at SS, both modes        +20.4 ps
   hold buffers                  248
   cell area                     7,646.90 um2
   cells, LVT / RVT              20,979 / 28,488
   ============================= ==============

The layout tool read hold at FF as +5.2 ps after the repair, 0.6 ps above
the sign-off, inside the 4.4 ps of the margin's derivation, and setup at
SS as +30.0 ps, 13.9 ps below the sign-off.
Every goal of release 1.2 is met before recovery: standard-cell power
10.033 mW against 11.056 mW, 248 hold buffers against 1,387, and the cell
area under release 1.1.1's.

4. Not checked
==============

* The sign-off's power takes the activity of a run without cell delays,
  so glitch power is left out, and the macro power is its estimate.
* Six of the new gates, the limit's and five counters', see no event
  after reset in the workload, so their enable is shown open only under
  reset there; other bench runs open them on their events.
