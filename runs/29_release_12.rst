.. ---------------------------------------------------------------------------
.. 29_release_12.rst
.. Release 1.2, record run, sign-off and own checks
.. ---------------------------------------------------------------------------

=====================================
29 Release 1.2 from a clean checkout
=====================================

Commit 68e4bf2 holds the build inputs of release 1.2. A clean checkout of
it, with the locked limits beside it, ran ``make signoff-record``, which
built every stage and view from the committed files and then ran the
sign-off command with ``--record`` on the figures that it records. Its
synthesis output was taken from the first clean checkout of this run,
whose synthesis inputs hash the same (the stage's content stamp), so that
stage was not run twice. The recorded figures were committed (09a39d1),
and the same checkout, brought to that commit, which changes no build
input, ran ``make signoff``: the sign-off command at the release bars, then
the project's own checks. Every stage's DEF equalled that of the trial
build of the same inputs, so the layout is deterministic at the pinned
thread count.

1. Record run
=============

``make signoff-record`` passed its 8 checks (bench, size, placement,
routing, power, slack, constrained, exceptions)::

   figures: bench_access_rate=1 bench_page_write_latency=6 bench_histogram_write_latency=7
   synth_cells=43653 die_area_um2=72258 core_area_um2=69935 cell_area_um2=7646
   wire_length_um=5.2257e+05 power_mw=148.15 period_ns=1.176 setup_slack_ns=0.04438 ...

2. Release run
==============

``make signoff`` ran the sign-off command at the release bars with 8 checks
at a time (44 minutes)::

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        12 of 12 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage was 99.89% of lines and 98.09% of branches, mutants 29 of 30 and
19 of 20, IR drop 2.50%, DRC 0, router violations 0, clock slew 33.6 ps at
TT, port skew 19.0 ps.

3. The project's own checks
===========================

``make own-checks`` then passed every target: the floorplan check (die
305.856 by 236.25 um, 8 chains of 1,202 to 1,203), utilization, the clock
check and the gated clock check (6,691 gated flip-flops within 31.3 ps of
their feeders, against 39.9 ps), the Vt check (0% SLVT), ``make
hold-classes`` (112 FF misses before repair: 3 SRAM inputs, 18 scan links,
91 port inputs), the shift simulation (8 chains, 9,617 flip-flops), the
four-state run, ``make gate-reset`` on ``resets`` and ``reset_random``,
``make enable-duty``, ``make power-goals`` on the release run (9.892 mW
against 11.056, 248 hold buffers against 1,387, 7,645.96 um2 against
8,069.94), the bus plan (worst bus +60.4 ps), the integration tables, the
abstract probe and route, and ``make lef-pins`` (282 pins with 330 shapes
equal to release 1.0.1's). ``.ci/run`` passed its 7 steps in 932 s in a
fresh clone of 09a39d1 with an empty HOME, beside the release run.

4. Figures
==========

.. table:: Release 1.2 against release 1.1.1

   ================================== ================ ================
   Figure                             Release 1.1.1    Release 1.2
   ================================== ================ ================
   setup at SS, func                  +59.3 ps         +44.4 ps
   setup at SS, shift                 +1,080.0 ps      +1,040.9 ps
   hold at FF, both modes             +12.3 ps         +4.6 ps
   hold at SS, both modes             +35.1 ps         +20.4 ps
   standard-cell power                12.284 mW        9.892 mW
   total power                        150.522 mW       148.148 mW
   hold buffers                       5,550            248
   cell area                          8,069.94 um2     7,645.96 um2
   placed standard cells              54,926           49,467
   LVT / RVT cells                    17,477 / 37,449  12,171 / 37,296
   clock gates                        21               37
   ================================== ================ ================

The hold buffers fall by 95.5%, because hold is repaired once, after
routing, to a margin measured against the sign-off, and only where a path
misses it, with its causes mended first (run 26). The standard-cell power
falls by 19.5%, nearly all of it in the clock network (8.022 to 5.899 mW),
where the 16 new gates stop 3,097 flip-flops (runs 25 and 27); the recovery
stage takes 0.141 mW more, most of it leakage (run 28).

5. Not checked
==============

* The two mutant survivors stay listed in ``signoff/pending`` for the bench
  of the next release.
* Power and IR drop are the sign-off's estimates on typical-only SRAM
  models, from activity without cell delays.
* The bench run ``limit_writes`` fails in the project's four-state
  simulator on the release 1.1.1 and 1.2 RTL alike and passes in the
  sign-off's simulator.
* The recovery stage keeps every flip-flop on LVT.
