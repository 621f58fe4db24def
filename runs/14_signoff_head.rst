.. ---------------------------------------------------------------------------
.. 14_signoff_head.rst
.. Whole sign-off run with the s = 3 epoch in the bench
.. ---------------------------------------------------------------------------

=========================
14 Sign-off at a3f329c
=========================

1. Run
======

The whole sign-off ran again at commit a3f329c, whose bench adds the
directed epoch at a sampling shift of 3 to ``epoch_demote``, on the same
layout as run 13 (``signoff run signoff/tpe.toml -j 6``). The figures were
compared with ``runs/signoff.csv``, not written. The run took 27 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Result
=========

Every figure equals that of run 13 (setup +20.7 ps, hold +9.4 ps, 42,716
timed endpoints, 43,418 synthesized cells). The bench, gate-level
simulation, coverage and mutants passed with the new epoch. The same
commit passed ``.ci/run`` in a fresh clone with an empty HOME, seven steps
in about nine minutes.

A single ``make signoff`` in a clean clone of commit 7ecb4c0 then rebuilt
every stage from the committed files, ran the utilization, floorplan, clock
and Vt checks, the scan shift through all eight chains, the four-state run
and the bus plan check (all passed), and ended with the same verdict::

    SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
