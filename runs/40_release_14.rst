.. ---------------------------------------------------------------------------
.. 40_release_14.rst
.. Release 1.4, record runs, sign-off of both grades and own checks
.. ---------------------------------------------------------------------------

=====================================
40 Release 1.4 from a clean checkout
=====================================

Commit efd954f holds the build inputs of release 1.4: the RTL with the
revision wrapper, the spare stage, the tree stage with the spread limit of
run 38 and the recovery guard of 21 ps of run 39. A clean clone of it, with
the locked limits beside it, ran ``make all`` with 4 threads in 17 minutes.
It then ran the record runs and the release runs of both grades, side by
side with 4 checks at a time, with the commands of ``make signoff-record``
and ``make signoff``, and the project's own checks. The checkout was
brought forward to later commits that change only documents, run records,
own check scripts and make targets outside the build, and to one comment of
the tree stage (commit 6ca2f9a), whose file was kept at efd954f so that no
stage ran again. Every stage stamp was checked unchanged after each step.

1. Layout
=========

The spare stage placed the same 41 groups as the development build::

   spare: revision cells at (216.27, 67.77), 4 loads
   spare: 41 groups, 738 cells, 90.26 um2, farthest mesh point 36.58 um from a group
   cts: register spread at SS before the SRAM moves 27.0 ps, limit 40.0 ps
   cts: register spread at SS after the SRAM moves 34.9 ps
   eco: 344 hold buffers written to build/eco/func/hold_buffers.rpt, 0 without a path under the margin, 0 under the setup guard
   recover: done, 7306 swapped, 45 downsized, leakage 420.6 to 366.2 uW, setup 16.3 ps, hold 5.1 ps

The router left no violation. ``make recovery-guard`` on this layout
against the 1 GHz record run reads the layout tool at most 16.1 ps above
the sign-off, under the guard of 21 ps::

   largest optimism     +16.11 ps, func u_shd1.u_lru_ram.u_macro/addr_in[1] (tool 218.10 ps, sign-off 201.99 ps)
   recovery_guard: PASS, the guard of 21 ps in the flow settings covers the derived 17 ps

2. Record and release runs
==========================

The record runs passed their 9 checks at each grade and wrote the figures
committed in 048a6e3, which changes no build input::

   tpe       setup_slack_ns=0.161489 hold_slack_ns=0.00351 power_mw=148.282 cell_area_um2=7899.28
   tpe_1000  setup_slack_ns=0.01597  hold_slack_ns=0.00351 power_mw=163.437 cell_area_um2=7899.28

The release runs at the release bars then passed at both grades::

   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tpe_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The structure check passed with no ``[[allow]]`` entry for spares. The
mutants check's one survivor is mutant 5 in ``tpe_selector``, as in
release 1.3, and the selector is unchanged.

3. The project's own checks
===========================

The own checks ran in four calls, because two checks met the spare
flip-flops for the first time and stopped on them. The shift simulation
counted the 82 spare flip-flops as scan flip-flops on no chain, and the
power split of ``make power-goals`` found their clock on a tie cell. Both
now hold the spare flip-flops apart (commits 583ab8a and 4659cfe), the
other calls passed, and ``make base-check`` ran last, once the digest was
committed. Every check
passed: utilization (0.512 of the core at the floorplan), the floorplan
check (eight chains of 1,212 flip-flops), the spare check of every stage,
the clock check at both grades, the gated clock check, the Vt check (51,308
cells, LVT 14,144, RVT 37,164, no SLVT), ``make hold-classes``, the shift
simulation (8 chains, 9,696 flip-flops, 82 spare flip-flops off the chains),
the four-state run with the credit count known, ``make gate-reset`` (44
groups), ``make enable-duty`` (271 groups), the power goals of both grades,
the bus plan at both grades, the integration tables, the abstract probe and
route, ``make lef-pins`` (282 pins equal to release 1.0.1's) and ``make
base-check`` on the committed digest. The spare check of the final
database::

   PASS 1 final: 738 spares and 8 revision ties as in the spare stage
   PASS 2 flops: 82 spare flip-flops off the clock and scan nets, CLK, SE, SI tied, QN open
   PASS 3 grant: 2 of its 2 region groups inside, at least 2
   PASS 3 regs: 2 of its 2 region groups inside, at least 2
   PASS 4 reach: 37.73 um from load_slew13989 to spare_g005, at most 40 um, over 50570 logic cells
   PASS 5 channel_5: channel of 231.9 um along y, 1 buffer groups, largest gap 116.0 um, less than the 158 um repeater pitch
   PASS 6 share: 738 spares of 51308 placed cells, 1.438%, at most 2%, 41 groups

The digest of this build's final DEF (189,556 instances) is committed as
``signoff/base_layers.tsv.gz``. ``make base-check`` passes on the build,
and ``make base-check-bad`` rejects a copy with one cell moved::

   moved: _046827_ INVx1_ASAP7_75t_R ( 115128 4050 ) to ( 115182 4050 )
   base_digest: FAIL, 1 difference in 1 instance
   base-check-bad: PASS, the check rejects the copy for _046827_ moved

``make power-demotion`` ran the sign-off's power check with the
``limit_epoch`` activity at both grades, against the record runs' workload
figures: 6.393 mW at 850 MHz and 7.435 mW at 1 GHz of standard-cell power,
an estimate (Otsego-TPE specification, section 13.1).

``make bench-seeds`` ran on the release RTL in the development build, at
1.176, 1.000 and 0.998 ns over seeds 1 to 20 in both simulators::

   bench_seeds: 1.176 ns: 479 passed, 1 failed
   bench_seeds: 1.000 ns: 471 passed, 9 failed
   bench_seeds: 0.998 ns: 476 passed, 4 failed

The misses are exactly those of run 37, at the same seeds and cycles, and
stand in ``signoff/pending``. ``.ci/run`` passed 11 of 11 in 903 s in a
fresh clone of 8e206b5 with an empty HOME, beside the record runs.

4. Figures
==========

The table gives the figures of release 1.4 at both grades against release
1.3 (run 37).

.. table:: Release 1.4 against release 1.3

   ================================== ================ ================ ================ ================
   Figure                             1.3, 850 MHz     1.3, 1 GHz       1.4, 850 MHz     1.4, 1 GHz
   ================================== ================ ================ ================ ================
   setup at SS, func                  +157.7 ps        +21.6 ps         +161.5 ps        +16.0 ps
   setup at SS, shift                 +1,006.8 ps      +830.8 ps        +980.0 ps        +804.0 ps
   hold at FF, both modes             +1.3 ps          +1.3 ps          +3.5 ps          +3.5 ps
   hold at SS, both modes             +18.5 ps         +18.5 ps         +17.2 ps         +17.2 ps
   standard-cell power                9.935 mW         12.015 mW        10.070 mW        12.189 mW
   total power                        148.170 mW       163.290 mW       148.282 mW       163.437 mW
   hold buffers                       344              344              344              344
   cell area, spares included         7,741.47 um2     the same         7,899.28 um2     the same
   placed cells                       49,741           the same         51,308           the same
   clock skew at SS, sign-off         66.0 ps          the same         43.0 ps          the same
   port flip-flops from the mean      20.3 ps          the same         19.0 ps          the same
   static IR drop                     2.49%            2.84%            2.50%            2.84%
   lines, branches covered            99.90, 98.20%    the same         99.90, 98.21%    the same
   mutants caught, all and control    29/30, 20/20     the same         29/30, 20/20     the same
   ================================== ================ ================ ================ ================

5. Not run or not checked
=========================

* The sign-off reads the tree's skew at 43.0 ps, 3.0 ps over the tree
  builder's bound, where the tree stage's spread of register arrivals is
  34.9 ps. The difference between the two readings was not traced.
* ``make mutant-proofs`` was not run again. Its proof of mutant 5 stands on
  the release 1.3 RTL, whose selector release 1.4 keeps.
* The record and release runs went side by side with 4 checks each, not
  one after the other with 8 as ``make signoff`` runs them. ``make
  signoff`` as one command did not run on this checkout.
* The two changed checks were seen to pass on the release build only. No
  bad case shows the shift simulation failing on a spare flip-flop on a
  chain, or the power split on a spare clocked from elsewhere, though the
  floorplan and spare checks, which hold the same rules, have such cases.
* The power estimate with demotion activity took its workload reference
  from the record runs, which judged the same DEF.
