.. ---------------------------------------------------------------------------
.. 18_clean_release.rst
.. Release sign-off from a clean checkout
.. ---------------------------------------------------------------------------

=================================
18 Release from a clean checkout
=================================

1. Run
======

A fresh clone of commit 4c47141, with an empty build folder, ran
``make signoff``. That target builds every stage from the committed files
(synthesis, floorplan, power grid, placement, clock tree, routing, the ECO
rounds by mode, the GDS and the hand-off views) on four threads, runs the
project's own checks, and then runs the sign-off command at the release
bars (``signoff run signoff/tpe.toml --release -j 4``). The build took 8 minutes
and the sign-off 71, on a machine that also ran continuous integration for
its first 20 minutes. The sign-off report ended as follows::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 537 s
    PASS  crossings    6 of 6 items passed, 852 s
    PASS  electrical   13 of 13 items passed, 1336 s
    PASS  parasitics   3 of 3 items passed, 1338 s
    PASS  slack        42 of 42 items passed, 1344 s
    PASS  corners      11 of 11 items passed, 1344 s
    PASS  coverage     3 of 3 items passed, 1459 s
    PASS  power        4 of 4 items passed, 1794 s
    PASS  bench        14 of 14 items passed, 1894 s
    PASS  exceptions   3 of 3 items passed, 1965 s
    PASS  clocks       16 of 16 items passed, 1966 s
    PASS  constrained  19 of 19 items passed, 1966 s
    PASS  sdc          23 of 23 items passed, 1966 s
    PASS  routing      5 of 5 items passed, 2103 s
    PASS  rtl          6 of 6 items passed, 2182 s
    PASS  macros       23 of 23 items passed, 2311 s
    PASS  ir           2 of 2 items passed, 2394 s
    PASS  gatesim      20 of 20 items passed, 2714 s
    PASS  drc          3 of 3 items passed, 4215 s
    PASS  mutants      2 of 2 items passed, 4245 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv``,
which run 17 wrote, and all 18 agreed. Nothing is pending.

The project's own checks passed within ``make signoff``, and again when
run once more by hand in the same clone on the same build: ``make checks`` (utilization 0.510 at the floorplan, SLVT
share 0, clock skew 29.7 ps for ``clk_core`` at SS and port flip-flops
within 6.6 ps of the mean arrival in the flow's report, floorplan and eight
chains of 1,195 or 1,196 flip-flops), ``make scan-shift`` (eight chains,
9,564 flip-flops), ``make xprop`` (``workload`` in four states),
``make bus-plan`` (every bus within 20% of its planned length, least slack
63.9 ps on the demotion grant bus) and ``make integration-tables``. The
clone had no changed file afterwards.

In another fresh clone of the same commit, ``.ci/run`` ran with an empty
environment and a new HOME, and passed its seven steps.

2. Results
==========

The table below sets the figures of this run beside those of run 17, which
built the layout from commit 26489ef in the working checkout.

===============================  ==============  ==============
Figure                           Run 17          Run 18
===============================  ==============  ==============
Setup slack, func SS (ps)        +59.3           +59.3
Hold slack, func FF (ps)         +13.0           +13.0
Hold slack, func SS (ps)         +35.1           +35.1
Setup slack, shift SS (ps)       +1,080.0        +1,080.0
Clock skew at registers (ps)     30.8            30.8
Port flip-flop offset (ps)       9.1             9.1
IR drop, VDD and VSS             2.47%, 2.50%    2.47%, 2.50%
Power (mW)                       150.44          150.44
Synthesized cells                43,379          43,379
Wire length (um)                 520,433         520,433
Router violations                0               0
Coverage, lines and branches     99.9%, 98.4%    99.9%, 98.4%
Mutants caught                   29/30, 19/20    29/30, 19/20
===============================  ==============  ==============

The clean checkout rebuilt the same layout: every figure is equal. Run 18
has one check more than run 17 because ``record`` compared its figures
instead of writing them.

3. Not checked
==============

The routed database and the hand-off views of run 17 were not kept, so
the two layouts were compared by their sign-off figures only, not file by
file. The DRC deck ran on 149 of the die's 744 windows, as the sign-off
command samples them, and IR drop and power remain estimates on
typical-only SRAM models.
