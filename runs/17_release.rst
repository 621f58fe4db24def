.. ---------------------------------------------------------------------------
.. 17_release.rst
.. Whole sign-off run of the release layout
.. ---------------------------------------------------------------------------

=====================
17 Release sign-off
=====================

1. Run
======

The layout was rebuilt with ``make all`` from commit 26489ef, which holds
the reset fix of run 15, the regions, constraints and power grid of run 16,
and the hand-off views by mode and corner. The whole sign-off then ran with
``--record`` (``signoff run signoff/tpe.toml --record -j 8``) and wrote
``runs/signoff.csv``. The sign-off command refuses ``--record`` together
with ``--release``, so the release bars are checked by ``make signoff``,
which runs ``--release``, and that run compares its figures with this
record. It took 16 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  crossings    6 of 6 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 242 s
    PASS  slack        42 of 42 items passed, 273 s
    PASS  bench        14 of 14 items passed, 506 s
    PASS  exceptions   3 of 3 items passed, 595 s
    PASS  coverage     3 of 3 items passed, 630 s
    PASS  gatesim      20 of 20 items passed, 654 s
    PASS  ir           2 of 2 items passed, 759 s
    PASS  drc          3 of 3 items passed, 922 s
    PASS  mutants      2 of 2 items passed, 934 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Nothing is pending. The project's own checks passed on the same layout:
``make checks`` (utilization 51.0%, SLVT share 0%, clock skew and port
flops, floorplan and chains), ``make scan-shift`` (eight chains, 9,564
flops), ``make xprop`` (``workload`` in four states), ``make bus-plan``
(every bus within its tolerance) and ``make integration-tables``.

2. Results
==========

The table below compares the release figures with run 14, the last whole
run before the closure work of runs 15 and 16.

===============================  ==============  ==============
Figure                           Run 14          Run 17
===============================  ==============  ==============
Setup slack, func SS (ps)        +20.7           +59.3
Hold slack, func FF (ps)         +9.4            +13.0
Hold slack, func SS (ps)         +30.3           +35.1
Setup slack, shift SS (ps)       +1,052.7        +1,080.0
Shift ECO round                  633 buffers     nothing to repair
Mission ECO round                245 buffers     1,657 buffers
Clock skew at registers (ps)     29.2            30.8
Port flip-flop offset (ps)       11.5            9.1
IR drop, VDD and VSS             2.61%, 2.59%    2.47%, 2.50%
Power (mW)                       150.38          150.44
Synthesized cells                43,418          43,379
Placed cells                     53,311          54,591
Utilization placed               52.7%           52.9%
Wire length (um)                 489,637         520,433
Excepted endpoints               184             264
Coverage, lines and branches     99.9%, 98.4%    99.9%, 98.4%
Mutants caught                   29/30, 19/20    29/30, 19/20
Least bus slack (ps)             87.7            63.9
===============================  ==============  ==============

Mission setup at SS is 59.3 ps, below the 66 ps of run 11 but 38.6 ps more
than run 14. The worst mission paths in the flow's report lie inside the
resident counts, the tracker banks and the selector, as in run 16. The
bench has ten runs, and the two surviving mutants are those of run 09.

3. Not checked
==============

The DRC deck ran on 149 of the die's 744 windows, as the sign-off command
samples them. IR drop and power are estimates on typical-only SRAM models.
Capture in test mode is not constrained. No [[rebuilt]] view is committed,
so the rebuilt check had nothing to compare.
