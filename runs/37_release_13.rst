.. ---------------------------------------------------------------------------
.. 37_release_13.rst
.. Release 1.3, record runs, sign-off of both grades and own checks
.. ---------------------------------------------------------------------------

=====================================
37 Release 1.3 from a clean checkout
=====================================

Commit b2cc99b holds the build inputs of release 1.3: the RTL with the
grant beside the requests, the constraints of both grades and the layout's
scripts closed at 1 GHz. A clean clone of it, with the locked limits beside
it, ran ``make all`` with 4 threads. Its synthesized netlist, routed DEF and
final DEF equalled those of the development build of run 36 but for their
date lines. The same checkout then ran ``make signoff-record`` and ``make
signoff``, and was brought forward to later commits that change only
documents, tests, run records and make targets outside the build.

1. Record runs
==============

``make signoff-record`` passed its 8 checks at each grade::

   tpe       setup_slack_ns=0.15771  hold_slack_ns=0.001258  power_mw=148.17  cell_area_um2=7741.5
   tpe_1000  setup_slack_ns=0.021558 hold_slack_ns=0.001258  power_mw=163.29  cell_area_um2=7741.5

Its figures were committed in d35fa49, which changes no build input.
These runs did not include the goals check, so the standard-cell power
that the goals compute (power less the macros) was not recorded. Record
runs of the same checks with the goals added wrote it for both grades
(commit 96d48b3), and ``make signoff-record`` now runs the goals check::

   PASS  goals        13 of 13 items passed, 0 s
   tpe,standard_cell_power_mw,9.93492
   tpe_1000,standard_cell_power_mw,12.0152

2. Release runs
===============

``make signoff`` ran the sign-off command at the release bars, 850 MHz
first and 1 GHz second, with 8 checks at a time. The first 850 MHz run
passed every check but the record check::

   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): standard_cell_power_mw
   SIGNOFF FAIL tpe (not signed off): 28 passed; failed: record

The 1 GHz run read the added row and passed::

   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tpe_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 850 MHz run was repeated after the record runs with the goals check,
with 4 checks at a time beside the 1 GHz run, in the same checkout::

   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. The project's own checks
===========================

``make signoff`` then ran the project's own checks on the same build, and
a second call ran the targets after the power goals, which had stopped on
the 850 MHz run folder that its repeat was writing. Every check passed:
utilization (0.512 of the core at the floorplan), the floorplan check
(eight chains of 1,212 flip-flops), the clock check at both grades (port
flip-flops within 19.5 ps of the mean at SS, against 50.0 ps at 1 GHz and
58.8 ps at 850 MHz), the gated clock check, the Vt check (49,741 cells,
LVT 13,969, RVT 35,772, no SLVT), ``make hold-classes``, the shift
simulation (8 chains, 9,696 flip-flops), the four-state run with the
credit count known, ``make gate-reset`` (44 groups), ``make enable-duty``
(271 groups), the power goals of both grades (12.015 mW at 1 GHz against
13.0, 9.935 mW at 850 MHz against 11.056, 344 hold buffers against 1,387,
7,741.47 um2 against 8,069.94), the bus plan at both grades, the
integration tables, the abstract probe and route, and ``make lef-pins``
(282 pins with 330 shapes equal to release 1.0.1's). ``doc/layout.png`` is
the picture of this build.

``make bench-seeds`` ran on the release RTL beside the release runs, at
1.176, 1.000 and 0.998 ns over seeds 1 to 20 in both simulators::

   bench_seeds: 1.176 ns: 479 passed, 1 failed
   bench_seeds: 1.000 ns: 471 passed, 9 failed
   bench_seeds: 0.998 ns: 476 passed, 4 failed

Every miss is one that run 35 found on the release 1.2.1 RTL at the same
seed and cycle, or that run 32 found at 1.176 ns: seven runs of
``limit_epoch`` at 9 grants in a clearing cycle against the bench's own aim
of 10, five of ``limit_writes`` short of its own coverage aim, and
``reset_random`` seed 8 on a gap of its register-port judge. They stand in
``signoff/pending``. ``.ci/run`` passed 9 of 9 in 1,168 s in a fresh clone
of 7bbf765 with an empty HOME, beside the record runs.

4. Figures
==========

The table below gives the figures of release 1.3 at both grades, against
release 1.2.1 (run 33) at 850 MHz.

.. table:: Release 1.3 against release 1.2.1

   ================================== ================ ================ ================
   Figure                             1.2.1, 850 MHz   1.3, 850 MHz     1.3, 1 GHz
   ================================== ================ ================ ================
   setup at SS, func                  +44.4 ps         +157.7 ps        +21.6 ps
   setup at SS, shift                 +1,040.9 ps      +1,006.8 ps      +830.8 ps
   hold at FF, both modes             +4.6 ps          +1.3 ps          +1.3 ps
   hold at SS, both modes             +20.4 ps         +18.5 ps         +18.5 ps
   standard-cell power                9.886 mW         9.935 mW         12.015 mW
   total power                        148.139 mW       148.170 mW       163.290 mW
   hold buffers                       248              344              344
   cell area                          7,645.96 um2     7,741.47 um2     7,741.47 um2
   LVT / RVT / SLVT cells             12,171 / 37,296  13,969 / 35,772  the same
                                      / 0              / 0
   clock skew, mean arrival at SS     41.7, 314.9 ps   66.0, 309.9 ps   the same
   port flip-flops from the mean      19.0 ps          20.3 ps          20.3 ps
   static IR drop                     2.50%            2.49%            2.84%
   lines, branches covered            99.89, 98.09%    99.90, 98.20%    99.90, 98.20%
   mutants caught, all and control    29/30, 19/20     29/30, 20/20     29/30, 20/20
   ================================== ================ ================ ================

5. Not run or not checked
=========================

* The clock tree builder's skew bound of 40 ps was not held: the tree
  skews 62.6 ps at SS after the tree and 64.4 ps after routing, against
  41.7 ps in release 1.2.1. Setup, hold and the port flip-flops' bound
  pass at both grades, and the cause was not traced.
* The recovery guard of 35 ps above the goal was not derived again from
  the layout tool's optimism on this layout.
* The seed sweep's third period is 0.998 ns, because the bench's clocks
  cannot run 0.999 ns (run 35).
* ``make mutant-proofs`` ran on the release RTL on its own branch before
  the merge (mutants 5 and 109 equivalent, mutant 3 rejected), not in this
  checkout.
