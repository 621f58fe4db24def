.. ---------------------------------------------------------------------------
.. 23_release_11.rst
.. Release 1.1 built and checked from a clean checkout
.. ---------------------------------------------------------------------------

======================================
23 Release 1.1 from a clean checkout
======================================

1. Run
======

A fresh clone of commit a7ba183, with the locked limits beside it and an
empty build folder, ran ``make signoff`` on four threads. It built the
release 1.0.1 layout and views, the patched sources of release 1.1, the ECO
and its repair rounds, and the views of release 1.1, and ran the project's
own checks on both releases. The sign-off command then ran on both
configurations side by side.

The release 1.0.1 configuration gave SIGNOFF PASS at the release bars, with
the lock check run inside the clone and all 18 recorded figures equal to
run 17's::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release 1.1 line of a7ba183's ``make signoff`` asked for ``--record``
in the release run, which the sign-off command refuses (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``). Commit 28414aa made the record a run of its own
(``make signoff-record-1.1``), dropped six mutant keeps that named wrapper
modules with no instance, and added the two pending rows below. Its build
inputs are those of a7ba183. In the same clone, fast-forwarded to 28414aa,
the record run wrote the 16 figures of ``tpe_eco`` and the release run
followed::

    PASS  frozen       7 of 7 items passed, 304 s
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed, 3828 s
    FAIL  clocks       14 of 16 items passed, 1784 s
            fail slew/func/TT: 153.46 ps (at most 60), u_dem.epoch_pulse$_SDFF_PP0_/CLK; 53 of 9622 pins over
    FAIL  mutants      12 of 13 items passed, 3878 s
            fail all: 80 % (at least 85), 24 of 30 caught [open: ...]
    FAIL  goals        8 of 9 items passed, 0 s
            fail setup_slack_ns: 0.030737 (at least 0.05) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tpe_eco (not signed off): 27 passed; failed: mutants, clocks, goals; not applicable: antenna, rebuilt, levels, faults

The frozen check counts 576 cells added, 9 removed, none resized or moved,
and 821 nets rerouted, within the goals of 600 added and none moved. The
lock, equivalence (macro inputs included), RTL, bench, gate simulation,
coverage (99.89% of lines, 98.47% of branches), crossings, structure,
placement, grid, routing (0 violations), slack, electrical, IR drop (2.50%),
DRC and LVS passed. Two of the three failures stand in ``signoff/pending``
from before the run, with their figures. The clock slew failure was found
by this run and was added to ``signoff/pending`` after it.

2. Own checks
=============

The project's own checks passed on both releases.

.. table:: Own checks of run 23

   ============================ =============================== ===============================
   Check                        Release 1.0.1                   Release 1.1
   ============================ =============================== ===============================
   floorplan and utilization    0.510 at the floorplan, pass    same floorplan, routed DEF pass
   scan shift, eight chains     9,564 flops, pass               9,617 flops, pass
   four-state ``workload``      pass                            pass (patched bench)
   clock report                 skew 29.7 ps at SS              skew 145.2 ps at SS, see below
   bus plan                     pass                            pass, excess bus 79 um
   integration tables           pass, model +0.8 ps             pass, model +0.8 ps
   abstract probe and route     pass, 280 of 280 pins           pass, 280 of 280 pins
   LEF pins against 1.0.1       ---                             282 pins, 330 shapes, equal
   ============================ =============================== ===============================

The ECO's 53 flip-flops hang on one BUFx8 leaf buffer of their own. Their
clock arrives up to 128 ps after the mean arrival of ``clk_core`` at SS
(415.2 ps against 287.3 ps), which the clock check allows because it
judges the port flip-flops, and which costs the grant paths setup and took
most of the 267 repair buffers as hold buffers. Two or three leaf buffers
sized like the tree's own would clock them with the rest, and are the next
attempt.

3. Figures
==========

.. table:: Release 1.1 against release 1.0.1, sign-off figures

   ======================== ============= =============
   Figure                   Release 1.0.1 Release 1.1
   ======================== ============= =============
   setup at SS, func        +59.3 ps      +30.7 ps
   hold at FF, func         +13.0 ps      +12.2 ps
   hold at SS, func         +35.1 ps      +35.1 ps
   setup at SS, shift       +1,080.0 ps   +1,079.3 ps
   synthesized cells        43,379        44,327
   cell area                8,022.9 um2   8,087.2 um2
   wire length              520,433 um    529,017 um
   power                    150.44 mW     150.54 mW
   ======================== ============= =============

4. Not checked
==============

``.ci/run`` ran on a7ba183 and failed the release 1.1 function step on the
six mutant keeps of modules with no instance and on the mutant bar. In a
fresh clone of 0a61b7f with an empty HOME it passed all 9 steps in about 24
minutes, with release 1.1's mutants check open on its pending row. A later change of the bench,
which reads ``DEMOTE_LIMIT`` back in the limit runs and aims more writes at
the count, was made on a development copy and is not in the patch. The items that stay open are listed in the README.
