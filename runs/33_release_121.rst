.. ---------------------------------------------------------------------------
.. 33_release_121.rst
.. Release 1.2.1, record run, sign-off and own checks
.. ---------------------------------------------------------------------------

=======================================
33 Release 1.2.1 from a clean checkout
=======================================

Commit 8f17a7b holds the build inputs of release 1.2.1: the RTL, the
constraints and the layout's scripts of release 1.2, with the testbench of
run 32. A clean checkout of f1d52fd, with the locked limits beside it, ran
``make all`` first, and its synthesized netlist and routed DEF equalled
those of run 29 but for their date lines. Brought to 8f17a7b, whose
``tools/tools.mk`` gained the mutant proof variables, the checkout rebuilt
every stage from synthesis on, since that file is one of the synthesis
stage's inputs. The netlist and routed DEF again equalled run 29's. The
same checkout then ran ``make signoff-record``, its figures were committed
(8d0cf84, which changes no build input), and it ran ``make signoff``: the
sign-off command at the release bars, then the project's own checks.

1. Record run
=============

``make signoff-record`` passed its 8 checks (bench, size, placement,
routing, power, slack, constrained, exceptions)::

   figures: bench_access_rate=1 bench_page_write_latency=6 bench_histogram_write_latency=7
   synth_cells=43653 die_area_um2=72258 core_area_um2=69935 cell_area_um2=7646
   wire_length_um=5.2257e+05 power_mw=148.14 period_ns=1.176 setup_slack_ns=0.04438 ...

Every recorded figure equals run 29's but one. Power moved from 148.148
to 148.139 mW. Its activity comes from the bench's ``workload`` run, whose
bench changed in run 32, while the layout's own figures (cells, areas,
wire length, slack, timed endpoints and exceptions) are equal.

2. Release run
==============

``make signoff`` ran the sign-off command at the release bars with 8 checks
at a time (50 minutes)::

   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        12 of 12 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage was 99.89% of lines and 98.09% of branches, and mutants 29 of 30
and 19 of 20 caught, with 5 and 109 alive (run 32 proves both equivalent
under stated rules). The bench runs took 53 s against the 40 s that the
sign-off asks for, which it notes. IR drop was 2.50%, DRC 0, router
violations 0, clock slew 33.6 ps at TT and port skew 19.0 ps.

3. The project's own checks
===========================

``make own-checks`` then passed every target: utilization (0.511 of the
core at the floorplan), the floorplan check (core 301.54 by 231.93 um), the
clock check and the gated clock check (6,691 gated flip-flops within 31.3
ps of their feeders, against 39.9 ps), the Vt check (49,467 cells, LVT
12,171, RVT 37,296, no SLVT), ``make hold-classes`` (112 FF misses before
repair: 3 SRAM inputs, 18 scan links, 91 port inputs), the shift
simulation (8 chains, 9,617 flip-flops), the four-state run, ``make
gate-reset``, ``make enable-duty``, ``make power-goals`` (9.886 mW against
11.056, 248 hold buffers against 1,387, 7,645.96 um2 against 8,069.94), the
bus plan (worst bus +60.4 ps), the integration tables, the abstract probe
and route, and ``make lef-pins`` (282 pins with 330 shapes equal to release
1.0.1's). ``doc/layout.png``, drawn again from the rebuilt database, is
equal to the committed picture byte for byte. ``.ci/run`` passed its 7
steps in 1,183 s in a fresh clone of 93de85e with an empty HOME, after the
release run had ended.

4. Figures
==========

The table below gives the figures of release 1.2.1 against those of
release 1.2 (run 29).

.. table:: Release 1.2.1 against release 1.2

   ================================== ================ ================
   Figure                             Release 1.2      Release 1.2.1
   ================================== ================ ================
   setup at SS, func                  +44.4 ps         +44.4 ps
   setup at SS, shift                 +1,040.9 ps      +1,040.9 ps
   hold at FF, both modes             +4.6 ps          +4.6 ps
   hold at SS, both modes             +20.4 ps         +20.4 ps
   standard-cell power                9.892 mW         9.886 mW
   total power                        148.148 mW       148.139 mW
   hold buffers                       248              248
   cell area                          7,645.96 um2     7,645.96 um2
   lines covered                      99.89%           99.89%
   branches covered                   98.09%           98.09%
   mutants caught, all                29 of 30         29 of 30
   mutants caught, control            19 of 20         19 of 20
   ================================== ================ ================

5. Not run or not checked
=========================

* The sign-off's mutants check still counts 5 and 109 as survivors. The
  project's own proofs (run 32) are not part of ``make signoff``.
* The bench's time is over the sign-off's 40 s.
* ``make bench-seeds`` is outside the release run; its last sweep is run
  32's, with one miss.
