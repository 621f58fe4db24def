.. ---------------------------------------------------------------------------
.. 13_signoff_pass.rst
.. Whole sign-off run with the figures recorded
.. ---------------------------------------------------------------------------

=============================
13 Sign-off pass, recorded
=============================

1. Run
======

The whole sign-off ran on the layout of commit a47fe2a, rebuilt unchanged
by ``make all`` after the equivalence job's synthesis stages were added,
with the pending row of run 12 removed and the figures recorded
(``signoff run signoff/tpe.toml -j 6 --record``). A clean clone of that
commit rebuilt the same routed DEF with ``make gds``, byte for byte apart
from the header. The run took 22 minutes::

    SIGNOFF PASS tpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote ``runs/signoff.csv`` and compared nothing, as it
does on a recording run.

2. Report lines
===============

Some lines of the report::

    PASS  slack        42 of 42 items passed, 310 s
    PASS  clocks       16 of 16 items passed, 696 s
    PASS  ir           2 of 2 items passed, 969 s
            note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1329 s
            note: the deck ran on 149 of the die's 744 windows; --seed draws others
            note: 82424 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1327 s
    PASS  gatesim      16 of 16 items passed, 872 s

3. Figures
==========

The table below gives the recorded figures.

===========================  ============
Figure                       Value
===========================  ============
Setup slack, worst mode      +20.7 ps
Hold slack, worst mode       +9.4 ps
Timed endpoints              42,716
Synthesized cells            43,418
Cell area                    7,937.4 um2
Core area                    69,935 um2
Die area                     72,258 um2
Wire length                  489,637 um
Power, workload at SS        150.4 mW
IR drop                      2.61%
===========================  ============

4. Unchecked
============

The DRC deck ran on 149 of 744 windows of the die, as the command draws
them. SRAM power and IR drop rest on the typical-only macro views and the
stated macro powers, so both are estimates. The bench of this run is the one
before the s = 3 epoch was added to ``epoch_demote``; that change is covered
by the following run.
