.. ---------------------------------------------------------------------------
.. 27_layout_12.rst
.. Release 1.2 layout before the recovery stage
.. ---------------------------------------------------------------------------

=================================================
27 Release 1.2 layout before the recovery stage
=================================================

The release 1.2 RTL, the demotion limit rolled in (commit 0d2e94d) and the
clock gates (commit ac3fcca), was taken through the whole flow of commit
4cd3b1f with the floorplan, macro places, pin places, power grid, bus plan
and unit regions of release 1.0.1. The layout of the repair rounds, before
the recovery stage, was judged by the sign-off command on its own
(``signoff run signoff/tpe.toml -D layout=eco/shift --only
power,slack,size,placement``) and split by ``make power-groups``. A clean
checkout of 4cd3b1f rebuilt every stage to the same DEF, byte for byte
apart from the header, so these figures are those of the release's
layout before recovery. The roll-in and the gates are measured here apart
from the recovery that follows (run 28).

1. Layout
=========

The die stays 305.856 by 236.25 um (72,258 um2), and the cell area falls
from 8,069.94 to 7,702.54 um2, or 51.9% of the core area with the macros.
The limit's 53 registers and 34 cells of their logic stand in their region
beside the grant's driver. The tree carries 37 clock gates, 16 of them new.
Each gated flip-flop's clock arrives at SS within +34.8 ps of the
flip-flops that feed it, inside the 42.8 ps skew of the ungated sinks
(``make check_gate_clock``). Hold was read by class and repaired once
after routing with 469 buffers, each named with its path (run 26).

2. Power by group
=================

The split is at the sign-off's setting, SS with the activity of the
workload run, on the same script as run 25.

.. table:: Power by group, mW, release 1.1.1 (run 25) and release 1.2 before recovery

   =================== ======= ===========
   Group               1.1.1   1.2 before
   =================== ======= ===========
   clock network         8.022       5.965
   registers             0.695       0.720
   combinational logic   3.566       3.458
   macros              138.238     138.250
   total               150.522     148.393
   standard cells       12.284      10.143
   =================== ======= ===========

The flip-flops' clock pins draw 3.624 mW, against 5.135 mW in release
1.1.1. The ungated flip-flops fall from 6,028 in 413 groups to 2,930 in
298 groups, whose clock pins draw 2.454 mW. The new gates' enable duty in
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
   setup at SS, func             +53.5 ps
   setup at SS, shift            +1,020.1 ps
   hold at FF, both modes        +2.7 ps
   hold at SS, both modes        +21.1 ps
   hold buffers                  469
   cell area                     7,702.54 um2
   cells, LVT / RVT              18,239 / 31,677
   ============================= ==============

The layout tool read hold at FF as +4.8 ps after the repair, 2.1 ps above
the sign-off, which lies inside the 4.4 ps of the margin's derivation.
Every goal of release 1.2 is met before recovery: standard-cell power
10.143 mW against 11.056 mW, 469 hold buffers against 1,387, and the cell
area under release 1.1.1's.

4. Not checked
==============

* The sign-off's power takes the activity of a run without cell delays,
  so glitch power is left out, and the macro power is its estimate.
* Six of the new gates, the limit's and five counters', see no event
  after reset in the workload, so their enable is shown open only under
  reset there; other bench runs open them on their events.
