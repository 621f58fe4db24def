.. ---------------------------------------------------------------------------
.. 42_release_15.rst
.. Release 1.5 layouts, record runs and sign-off of both grades
.. ---------------------------------------------------------------------------

====================================
42 Release 1.5 from a clean checkout
====================================

The RTL of release 1.5 (run 41) changes the demotion path and adds
flip-flops, so the block was laid out anew through the whole flow at 1 GHz,
with the floorplan, pins, spare stage and settings of release 1.4. Three
clean checkouts were built, each with the locked limits beside it and
``make all`` at 4 threads in about 20 minutes. The first two were judged
and set aside for a fault that the bus plan check found, and the third is
the release.

1. First build, a76e2be
=======================

The first build passed the sign-off at the release bars of both grades,
with 29 checks each, the record check 19 of 19 and the goals 13 of 13
(850 MHz setup +183.1 ps, 1 GHz +14.8 ps, hold +1.4 ps, skew 30.9 ps).
The project's own checks then failed in the bus plan::

   bus_plan: mismatch: unplanned bus u_sel to u_trk0: 3332 connections, up to 313 um
   bus_plan: mismatch: unplanned bus u_sel to u_trk1: 3332 connections, up to 221 um
   bus_plan: FAIL, 2 mismatches

The selector's hold flip-flops fed the grant unit's availability terms, and
through the grant the banks' queue registers, so a path ran from the
selector to each bank through the grant logic. The grant unit now
registers the hold (commit ad3a0eb), which ends the selector's hold bits in
the grant unit on the planned excess bus.

2. Second build, ad3a0eb
========================

The bus plan check of the second build found one more unplanned connection::

   bus_plan: mismatch: unplanned bus u_grant to top: 1 connections, up to 153 um

It is a scan link. The chain that closes with the register-clock flops
enters them through a lockup latch placed at its last core-clock flop, and
every snake of the stitch ends in the top band, so that flop
(``u_grant.hold_region[4]`` in this build) lay in the north band, while the
register-clock flops stand in the south band and incremental placement drew
the latch between them. Earlier layouts kept the hop under 100 um by
chance. The stitch now runs that chain's snake towards the register-clock
flops (commit dd19ab3). This build was not signed off.

3. Release build, dd19ab3
=========================

The stages of the release build::

   scan chains: 1214 1214 1214 1214 1214 1214 1213 1213 flops, lockup latch on chain 3
   spare: 41 groups, 738 cells, 90.26 um2, farthest mesh point 36.58 um from a group
   cts: register spread at SS before the SRAM moves 23.1 ps, limit 40.0 ps
   cts: register spread at SS after the SRAM moves 37.5 ps
   eco: 249 hold buffers written to build/eco/func/hold_buffers.rpt, 0 without a path under the margin, 0 under the setup guard
   recover: done, 7030 swapped, 24 downsized, leakage 414.7 to 363.4 uW, setup 18.8 ps, hold 5.2 ps

``make bus-plan`` passes on it. The record runs passed their 9 checks at
each grade and wrote the figures committed in cecf826::

   tpe       setup_slack_ns=0.18027 hold_slack_ns=0.00351 power_mw=148.18 cell_area_um2=7943.5
   tpe_1000  setup_slack_ns=0.016533 hold_slack_ns=0.00351 power_mw=163.31 cell_area_um2=7943.5

The release runs at the release bars then passed at both grades, side by
side with 5 checks each, in the checkout brought forward to cecf826, which
adds the record figures alone::

   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tpe_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench passed its 12 runs on the RTL of ad3a0eb at both periods, and
the gate simulations passed on both netlists. The mutants check's one
survivor is again mutant 5 in ``tpe_selector``, at the walk's start
(``if (walk_start)`` stuck at 1 in the logic of ``u_sel.window``). The bench
runs took 62 s at 850 MHz and 68 s at 1 GHz against 40 s.

The project's own checks passed on the release build: utilization, the
floorplan check (eight chains, 1,214 and 1,213 flip-flops), the spare check
of every stage, the clock and gated clock checks, the Vt check (51,687
cells, LVT 13,815, RVT 37,872, no SLVT), ``make hold-classes``, the shift
simulation, the four-state run, ``make gate-reset`` (44 groups), ``make
enable-duty`` (271 groups), the power goals of both grades, the bus plan at
both grades, the integration tables, the abstract probe and route, ``make
lef-pins`` (282 pins equal to release 1.0.1's) and, once the digest of this
build was committed (1c28eb5), ``make base-check``. ``make base-check-bad``
rejects a copy with one cell moved::

   PASS 1 final: 738 spares and 8 revision ties as in the spare stage
   PASS 4 reach: 37.55 um from load_slew13945 to spare_g009, at most 40 um, over 50949 logic cells
   PASS 6 share: 738 spares of 51687 placed cells, 1.428%, at most 2%, 41 groups
   bus_plan: PASS
   pass: standard-cell power at 1 GHz 12.040 mW, at most 13.000 mW
   base-check-bad: PASS, the check rejects the copy for _047925_ moved

``make power-demotion`` ran the sign-off's power check with the
``limit_epoch`` activity at both grades, against the release runs'
workload figures: 6.225 mW at 850 MHz and 7.231 mW at 1 GHz of
standard-cell power, an estimate, with the grant and queue gates open in
1.5 to 2.3% of the cycles.

``make recovery-guard`` failed on the release layout against the 1 GHz
release run::

   largest optimism     +35.52 ps, func u_dem.store[3][7]$_DFFE_PP_/SI (tool 148.37 ps, sign-off 112.84 ps)
   derived guard        36 ps = goal 0 + optimism rounded up 36 + margin 0
   recovery_guard: FAIL, the guard of 21 ps in the flow settings is under the derived 36 ps

The one endpoint lies at 112.8 ps of sign-off slack. Within 50 ps of the
worst endpoint the optimism is at most 7.4 ps, and the next largest is
11.9 ps, so recovery under the 21 ps guard left setup at +16.5 ps at the
sign-off. The guard was not raised and the layout was not rebuilt.

4. Figures
==========

The table gives the figures of release 1.5 against release 1.4 (run 40).

.. table:: Release 1.5 against release 1.4

   ================================== ================ ================ ================ ================
   Figure                             1.4, 850 MHz     1.4, 1 GHz       1.5, 850 MHz     1.5, 1 GHz
   ================================== ================ ================ ================ ================
   setup at SS, func                  +161.5 ps        +16.0 ps         +180.3 ps        +16.5 ps
   setup at SS, shift                 +980.0 ps        +804.0 ps        +956.0 ps        +780.0 ps
   hold at FF, both modes             +3.5 ps          +3.5 ps          +3.5 ps          +3.5 ps
   hold at SS, both modes             +17.2 ps         +17.2 ps         +15.9 ps         +15.9 ps
   standard-cell power                10.070 mW        12.189 mW        9.951 mW         12.040 mW
   total power                        148.282 mW       163.437 mW       148.184 mW       163.313 mW
   hold buffers                       344              344              249              249
   synthesized cells                  44,251           the same         45,390           the same
   cell area, spares included         7,899.28 um2     the same         7,943.52 um2     the same
   placed cells                       51,308           the same         51,687           the same
   clock skew at SS, sign-off         43.0 ps          the same         40.3 ps          the same
   port flip-flops from the mean      19.0 ps          the same         22.2 ps          the same
   static IR drop                     2.50%            2.84%            2.49%            2.83%
   lines, branches covered            99.90, 98.21%    the same         99.69, 98.02%    the same
   mutants caught, all and control    29/30, 20/20     the same         29/30, 20/20     the same
   bench runs                         44 s             48 s             62 s             68 s
   ================================== ================ ================ ================ ================

The first build (a76e2be) gave 216 hold buffers, 7,924.84 um2 and a skew
of 30.9 ps, and the second (ad3a0eb) 332 hold buffers, so the hold buffer
count and the skew move with the placement from one build to the next.

5. Not run or not checked
=========================

* The sign-off reads the tree's skew at 40.3 ps, 0.3 ps over the tree
  builder's bound, where the tree stage's spread of register arrivals is
  37.5 ps. The difference between the two readings was not traced.
* The two set-aside builds were judged by the sign-off (the first) and the
  bus plan check (both), not by every own check.
* The synthesized cell count rose from 44,253 to 45,390 with the grant
  unit's hold register, and the cause was not traced beyond the cell counts.
* The record and release runs went side by side with 5 checks each, not one
  after the other with 8 as ``make signoff`` runs them, and ``make
  signoff`` as one command did not run on this checkout.
* ``make bench-seeds`` ran on the RTL of ad3a0eb in the development build:
  1,426 of 1,440 runs passed, with no miss at 1.176 ns and 14 misses in the
  classes of earlier releases at other seeds (``signoff/pending``). The miss
  of ``reset_random`` seed 16 at 0.998 ns was not traced.
* ``make recovery-guard`` fails: one scan input far from the worst path
  reads 35.5 ps optimistic, and the derived guard of 36 ps is over the
  flow's 21 ps. The cause of that endpoint's optimism was not traced.
* ``make mutant-proofs`` proved mutants 5 and 109 equivalent and the core
  ready rule on the release 1.5 RTL, after its recipe was mended (commit
  1ca57b2).
