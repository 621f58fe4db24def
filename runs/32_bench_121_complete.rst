.. ---------------------------------------------------------------------------
.. 32_bench_121_complete.rst
.. Release 1.2.1 testbench, second part
.. ---------------------------------------------------------------------------

==========================================
32 Release 1.2.1 testbench, second part
==========================================

1. Scope
========

This run records the testbench of commit 8f17a7b on the release 1.2 RTL,
which is unchanged. It adds the clearing cycle taken from the register
port, an exact compare of tracker frequency, level and expiry, a directed
phase for the walk windows, a phase that reaches the clamp of the resident
count, and a fix of the ``reset_random`` seed 14 failure. It also adds
``make mutant-proofs``, which proves mutants against the RTL at the ports.
The figures of section 8 come from commit 8f17a7b in ``/work/main`` and
from the seed sweep of section 7. The release run is run 33.

2. Clearing cycle from the register port
========================================

The bench no longer places the clearing cycle of the demotion count from
the selector's walk. It takes it from the register statement (Otsego-TPE
interface specification, section 5.5). STATUS is read every 200 cycles
while a walk may come, and back to back late in the walk until
``STATUS[1]`` falls. Each read samples one known core cycle (section 5.1),
so each clearing cycle lies between the last read of 1 and the first read
of 0. EPOCHS reads and the next walk start, read E cycles later, narrow
that bracket. The candidates of one bracket are kept, each with the grant
total up to its cycle, and every grant and ``STATUS[3]`` read removes the
candidates that it contradicts. A grant in the clearing cycle is judged
against the ending epoch's count under each candidate left. The macro
records now only time the reads and count the trials that made a grant in
a clearing cycle.

The brackets were 26 to 30 cycles wide in 47 of the 54 placed by the
twelve runs, and 56 to 59 where a test's own transfer came between. No
bracket was pinned to one cycle by the reads. Grants pin it only where
the limit binds, for example from 59 to 21 candidates in
``limit_writes``. RTL copies outside the repository gave these first
errors in four states:

=====================================  ============  ==========================================================================================================
RTL copy                               Run           First error
=====================================  ============  ==========================================================================================================
walk starts 16 cycles late             epoch_demote  cycle 61119: STATUS[1] reads 0 in cycle 61109, inside the walk that begins 8192 cycles after the clearing cycle
walk starts 1 cycle late               limit_epoch   not caught
window 0 held open after a walk        epoch_demote  cycle 25962: SKIPS reads 0 in cycle 18235 and 68 in cycle 25944, with no epoch walk between them
grant allowed at N = L                 limit_epoch   cycle 17239: demotion granted beyond the limit in every clearing cycle that the port allows (count 1, limit 1)
=====================================  ============  ==========================================================================================================

An epoch one cycle too long is caught only when a read falls on a
bracket's edge, about one epoch in 28. The count clearing one cycle late
against ``STATUS[1]`` is accepted within the bracket for the same reason.
The scan refusal checks run only where all candidates agree on the limit.
``limit_epoch`` now needs 25 to 29 clearing trials of 32 to reach ten
grants in a clearing cycle (counted from the macro records), against 16
before, and takes about 26 s of the bench's time. The ten grants that
release 1.1.1 asked for are kept. A shorter ``limit_epoch`` with 6 grants
was tried in a parallel branch and not taken for that reason.

3. Tracker frequency, level and expiry
======================================

The bench now compares frequency, level and expiry exactly at every
tracked-page write and at every write of an old tail's word. Each open
queue state of the scoreboard keeps every queue's tail register with its
expiry, so fields renewed there without a macro write are predicted. The
tick's phase after a core reset or a ``TICK`` write is not given by the
documents, so it is learned from the first renewed expiry or tracked-page
write and then predicted to the cycle. A folded entry may carry the
capture tick of any of its accesses. The outcomes that stay open are
listed in the Otsego-TPE specification, section 6.6. RTL and bench copies
outside the repository gave these first errors:

======================================  =========  ============================================================================================
Bad input                               Run        First error
======================================  =========  ============================================================================================
RTL: access expiry one tick late        tails      cycle 4153: frequency 1 expiry 21 level 0 after a miss ... capture ticks 4 to 4
RTL: walker renewal one tick late       tails      cycle 4153: ... expiry 20 ... capture ticks 5 to 5
RTL: rows expire one tick late          tails      cycle 17904: frequency 2 expiry 198 level 1 after a hit, the row had frequency 1 expiry 194
RTL: tick slips 1 cycle at tick 12      workload   cycle 13336: frequency 3 expiry 29 ... capture ticks 12 to 12
bench: lifetime off by one              tails      cycle 17211: no queue state explains the pop
model: halving removed                  tails      cycle 17211, as above
======================================  =========  ============================================================================================

``workload`` passes with rows expiring one tick late, because it never
hits a row at its expiry, and ``tails`` passes with the one-cycle slip.
The check that fails when open states disagree on a folded count was never
seen to fire. No fixed-seed run writes a tracked page across a ``TICK``
write, and the single-row case of section 6.4 was never reached.
``tails`` seeds 6 and 11, which failed in four states in run 31 because
the scoreboard guessed the folded count after an unseen halving of a tail
row, pass.

4. Walk windows and mutant 23
=============================

Mutant 23 holds region bit 3 of lane 1 at 1 where the arbiter selects the
window flag, so a sample of an even group on lane 1 is judged against the
next group's window. ``epoch_window`` now presents new sampled pages of
all eight groups on both lanes, one every other cycle, from 300 cycles
before its second walk to the walk's end. Each sample captured between two
cycles after the first read-and-clear of macro k and eight cycles before
its last is judged: one of group k must be skipped and every other one
counted (Otsego-TPE interface specification, section 7, and Otsego-TPE
specification, section 9)::

   window of histogram 2, cycles 25806 to 26086: samples judged on lanes 0 and 1, 8 and 9 of its own group, 26 and 25 of other even groups, 34 and 34 of other odd groups

The mutated model, built with this bench, fails in the new phase::

   BENCH ERROR cycle 26060: histogram 1 row 127 written, expected macro 0 row 127 (access 15952 bucket 31)

That first error comes from the older check of the histogram write order,
and the window judge's own lines fall beyond the printed errors. A bench
copy whose model takes group k | 1 for lane 1 shows the judge failing on
its own::

   BENCH ERROR cycle 27916: sample of access 15968 (captured 25295, region 6) skipped inside the window of histogram 0 (25265 to 25542)

The first two and last eight cycles of each window, and samples between
two windows, are not judged, because neither specification gives when the
flag rises or falls against the reads.

5. Resident count clamp and reset_random seed 14
================================================

The count of a region is the macro value plus the pending delta, and that
sum equals the number of valid rows (Otsego-TPE specification, section
10.1), so no read that the documents describe returns a count below zero.
The sum forms below zero only where one region's pending losses meet
another region's macro word. ``newpages`` now fills 1,024 rows with region
0 and replaces them one a cycle with pages of the other 63 regions, with
31 ``RESIDENT`` reads of region 0 during the churn. Each read must lie
within the count's range over its transfer. The clamp arm is reached 308
times. A bench copy that adds one to each read fails at the read at rest
(``RESIDENT of region 0 read 50 while its count lay between 49 and 49``).
During the churn the range spans about 17 pages, so a small error in a read
made then is not caught.

``reset_random`` seed 14 failed in Verilator on a bench assumption.
Regions 5 and 8 each gained a page within 16 cycles after their budget
writes. The scoreboard raised their excess for a count read after the gain
(specification, section 9, step 5), while the block had read the counts
before it and owed one unit less, all of which it demoted. The scoreboard
then expected ``STATUS[2]`` at 1. Such units are now kept open, and
``STATUS[2]`` is not compared while only open units are owed. A bench
copy that expects ``STATUS[2]`` at 1 with nothing owed fails in
``epoch_demote`` at cycle 18589. No run reaches ``check_status`` with excess
surely owed at rest.

6. Mutant proofs
================

Mutants 5, 109 and 3 are written as patches of the RTL in ``tests/cases``,
each matched to the net that the sign-off's mutated model changes. No
formal check of a patch against that model was run. ``make
mutant-equiv`` puts the synthesized mutant to the equivalence tool in its
sequential mode from reset. It gave no answer within 600 s on mutants 5
and 109 (exit 2, log excerpt in ``tools/``), so ``make mutant-proofs``
proves them with Yosys and ABC instead. Both designs start from all
zeros, both clocks and both resets are free inputs, ``scan_en`` is held
at 0, and the macros and the units that a case does not keep are cut out,
their outputs shared and their input pins compared.

* Mutant 5 is proved equivalent with the selector alone kept, in about
  a minute (``Networks are equivalent``).
* Mutant 3, which the bench catches, is rejected in frame 0, as the bad
  case of the target.
* Mutant 109, with the resident and register units kept and no input
  rules, gave a 38-step trace in which ``reg_rdata`` differs at an
  acknowledge. The trace released both resets after one to three clock
  edges and withdrew five register requests one step after raising them,
  against sections 2 and 5.1 of the Otsego-TPE interface specification.
  The shared inputs are now held to the interface's rules, each given by
  section in ``scripts/mutant_inputs.sv``: reset lengths, register inputs
  changing at ``clk_reg`` edges, a request held until its acknowledge, and
  four or five ``clk_core`` edges in each ``clk_reg`` cycle. With the reset
  and request rules alone, the prover found a 307-step trace in which the
  cut sequencer raised core ready during a core reset while ``clk_reg``
  stood still, so a rule for the cut unit's core ready (section 2.1) was
  added with the clock ratio. Under all rules a bounded run of 120 steps
  reaches an acknowledged ``RESIDENT`` read after both resets (step 97),
  so the rules are not vacuous, and the prover ends::

     Invariant F[40] : 739 clauses with 0 flops (out of 1442) (cex = 0, ave = 66.09)
     Networks are equivalent.  Time =   446.82 sec

The core-ready rule is checked on the real sequencer and reset
synchronizer by ``make mutant-ready``, which ``make mutant-proofs`` runs
first. Its first form, core ready low in every step with ``rst_core_n``
low, was not proved within 300 s, and an RTL copy with a four-cycle sweep
broke it in 45 steps: the sequencer's reset is synchronous behind the
synchronizer, so core ready stays high, or rises, until the first
``clk_core`` edge that samples the reset. That lag is the design's own and
is not seen at the pins of interface section 2.1, so the rule now allows
it. The rule is then proved on the sequencer in 0.09 s, and an RTL copy
that becomes ready one edge early fails in frame 36. The equivalence of
mutant 109 rests on the stated input rules, and the proofs do not cover
other clock ratios, scan mode, power-up values other than zero or the
other cut units' outputs. ``make -j3
mutant-proofs`` passed the rule check and both cases in 10 min 37 s, with
mutant 109 taking 447 s of its 900 s limit. Under the rule's first form
it had taken 644 s beside the release run (commit e934180).

7. Seed sweep
=============

``make bench-seeds SEED_JOBS=5`` ran all twelve runs over seeds 1 to 20
in both simulators on commit ea75b2b, whose bench equals 8f17a7b's. 479 of
480 runs passed. ``tails`` seeds 6 and 11 and ``reset_random`` seed 14,
which failed in run 31, now pass. One run fails on the bench's own aim::

   FAIL limit_epoch seed 10 four-state: BENCH ERROR cycle 421493: 9 grants in a clearing cycle, at least 10 wanted

The run aimed 31 clearing cycles, of which 9 had a grant in the macro
records and 5 a grant under every candidate left at the port. It stays in
``signoff/pending`` under ``bench_seeds``.

8. Sign-off function checks
===========================

``signoff run signoff/tpe.toml --only design,bench`` and ``--only
coverage,mutants`` on commit 8f17a7b passed::

   PASS  bench        16 of 16 items passed
           note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Lines 99.892% (923 of 924) and branches 98.089% (462 of 471), equal to
release 1.2. Mutants 29 of 30 and 19 of 20 against bars of 26 and 14, with
5 and 109 left alive and 23 caught by ``epoch_window``. All twelve runs
also passed in four states (``make xprop``). The bench takes 60 s in
Verilator against the 40 s that the sign-off asks for: 48 s at 5441856,
about 26 s of it now in ``limit_epoch``.

9. Not done or not checked
==========================

* An epoch length one cycle off is not caught, and no clearing cycle is
  pinned by the register reads alone.
* The bench runs take 60 s, over the 40 s budget.
* Gatesim of the new bench runs only inside the release run (run 33).
