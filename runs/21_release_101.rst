.. ---------------------------------------------------------------------------
.. 21_release_101.rst
.. Release 1.0.1 sign-off from a clean checkout
.. ---------------------------------------------------------------------------

======================================
21 Release 1.0.1 from a clean checkout
======================================

1. Run
======

A fresh clone of commit 2308539, whose build inputs are those of fbfd944,
ran ``make signoff`` with an empty build folder. It built every stage and
view from the committed files on four threads, ran the project's own checks
(``make checks scan-shift xprop bus-plan integration-tables abstract-probe
abstract-route``), and then the sign-off command at the release bars
(``signoff run signoff/tpe.toml --release -j 4``), in 62 minutes in all.
The report ended as follows::

    PASS  drc          3 of 3 items passed, 3216 s
    PASS  mutants      2 of 2 items passed, 3250 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare, because no copy of the locked
limits stands beside the clone's folder. It passed in run 18. Run alone on
the same committed configuration in the working checkout, which has the
locked limits beside it, it passed (2 of 2 items). The clone had no
changed file after the run.

The project's own checks passed: utilization 0.510 at the floorplan, SLVT
share 0, clock skew 29.7 ps for ``clk_core`` at SS, the floorplan and scan
checks (eight chains of 1,195 and 1,196 flip-flops), the shift simulation
of all eight chains (9,564 flip-flops), ``workload`` in four states, the bus
plan (its as-built table equals the one in the bus plan, from run 17), the
integration tables with the model at most 0.8 ps more optimistic than flat
timing on a port, the abstract probe, and the route of all 280 signal pins
with no router violation.

``.ci/run`` ran in another fresh clone of 2308539 with an empty environment
and a new HOME, beside this run, and passed its seven steps in 17 minutes.

2. Results
==========

The layout is the one of release 1.0, so the record check compares every
recorded figure with run 17, and all 18 are equal.

===============================  ==============  ==============
Figure                           Run 17          Run 21
===============================  ==============  ==============
Setup slack, func SS (ps)        +59.3           +59.3
Hold slack, func FF (ps)         +13.0           +13.0
Hold slack, func SS (ps)         +35.1           +35.1
Setup slack, shift SS (ps)       +1,080.0        +1,080.0
IR drop                          2.50%           2.50%
Power (mW)                       150.44          150.44
Synthesized cells                43,379          43,379
Placed cells                     54,591          54,591
Wire length (um)                 520,433         520,433
Router and DRC violations        0               0
===============================  ==============  ==============

3. Not checked
==============

The lock check did not run inside this run, for the reason above. The
sign-off command does not read the LEF or Liberty views, so their checks are
the project's own targets listed above.
