.. ---------------------------------------------------------------------------
.. 31_bench_121.rst
.. Release 1.2.1 testbench, first part
.. ---------------------------------------------------------------------------

=========================================
31 Release 1.2.1 testbench, first part
=========================================

1. Scope
========

This run records the testbench of commit 5441856 on the release 1.2 RTL,
which is unchanged. It holds the seed sweep of run 30 with its
``limit_writes`` fix, the demotion scan followed through all eight queues,
and the aim of up to 160 trials in ``limit_writes``. The clearing cycle
taken from the register port, checks for mutants 5 and 109, and an exact
compare of tracker expiry are not in it. The layout was not rebuilt for
this run, and no release run was made.

2. Refusals on every queue
==========================

The scoreboard now keeps each bank's demotion scan: the queue it is on, the
range of pops left on that queue, and its restart at queue 0 on a new
excess (Otsego-TPE specification, section 6.5, and Otsego-TPE interface
specification, section 5.5). A refused pop of a demotable row therefore
fails in its own cycle whatever the queues hold. ``limit_writes`` ends with
a phase in which region 56's pages take 2 to 16 accesses after a core
reset, so that rows fill five queues while a limit of 8 is reached and
raised twenty times::

   rows spread: 5 queues filled at a judged scan pop, 5 at a demotable one, 5 while the limit refused, 148 judged demotions from queues 1 to 7, 168 demotions in the epoch

Three copies of the RTL with the refusal condition changed, built outside
the repository and switched on only in that phase, failed as the table
below gives. The unchanged copy passed.

=======================  =====  =================================================================================
Change                   Cycle  First error
=======================  =====  =================================================================================
refused early, N >= L-1  58366  bank 1 passed over row 72 on queue 1 in its demotion scan with 7 of 8 demotions made
granted at N = L         58367  bank 0 demoted page 1b3a55bae of region 56 with 8 demotions counted against a limit of 8
refusal removed          58367  as above, then 199 errors
=======================  =====  =================================================================================

The sign-off's draw has no mutant of the compare itself. Mutants 93
(``grant_enable`` inverted) and 4 (``demote_active`` stuck at 0) act on the
refusal path and are caught by ``limit_writes``.

The scan state is judged only in pairs where the scan surely runs. Where
the specifications leave it open, the bench keeps both readings as open
states: when a queue's pass takes its count, and exactly when a new excess
restarts the scans (within 12 cycles of the budget write). The new phase
reaches queues 0 to 4 only.

3. Sign-off function checks
===========================

``signoff run signoff/tpe.toml --only lock,design,bench,coverage,mutants``
ran on commit 5441856 (build folder ``so121/function``)::

   PASS  bench        16 of 16 items passed, 179 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 713 s
           note: survivor 5 (all): rtl/tpe_selector.sv:194: the case match for 'if (walk_start) begin' stuck at 1, in the logic of u_sel.window
           note: survivor 23 (all): rtl/tpe_access_arb.sv:100: u_arb.lane_region[3] stuck at 1 as the condition of 'window[lane_region[lane][5:3]]', in the logic of u_arb.lane_windowed
           note: survivor 109 (control): rtl/tpe_resident.sv:319: u_res.budget_read_done stuck at 1 as the condition of 'reg_rd_value <= budget_rdata;', in the logic of u_res.reg_rd_value

The table below compares the figures with release 1.2's (run 29).

=====================  ============  ============
Figure                 Release 1.2   Commit 5441856
=====================  ============  ============
lines covered          99.89%        99.89%
branches covered       98.09%        97.88%
mutants, all           29 of 30      28 of 30
mutants, control       19 of 20      19 of 20
bench runs in all      about 42 s    48 s
=====================  ============  ============

Both losses follow from the seeding of every drawing process (run 30,
section 2). The sign-off's simulator keeps one random stream, so the runs
with fixed seeds now draw other traffic. ``epoch_window`` no longer hits a
region whose window bit mutant 23 changes inside a walk, and no run now
reads a resident count whose pending delta takes it below zero (the
``read_sum[13]`` arm in the resident unit). These are listed misses, and
the bars of 26 of 30 and 14 of 20 are still met. The bench is 8 s over
its 40 s budget.

4. Seed sweep
=============

``make bench-seeds`` ran every bench run over seeds 1 to 20 in both
simulators on commit 5441856. 477 of 480 runs passed, and the table below
lists the failures. Each stays in the sweep and in ``signoff/pending``
under ``bench_seeds``.

============  ====  ==========  ==============================================================
Run           Seed  Simulator   Cause
============  ====  ==========  ==============================================================
tails         6     four-state  the reference model takes the wrong count of folded accesses
                                after an unseen halving of a tail row (run 30)
tails         11    four-state  the same
reset_random  14    Verilator   ``STATUS[2]`` reads 0 in cycle 103,351 after a register reset
                                during a walk, where the bench expects demotions owed; cause
                                not found, and an RTL fault is not ruled out
============  ====  ==========  ==============================================================

5. Not done or not checked
==========================

* The clearing cycle is still placed from the selector's walk as the macro
  records show it, and only confirmed by register reads beside it.
* Mutants 5 and 109 survive, and 23 now survives too. No proof of
  equivalence was run for any of them. A reading of the sign-off's
  mutated model suggests that 5 and 109 change no port. Mutant 5 only ORs
  ``walk_start`` into the first window bit on the walk's clock, and
  ``walk_start`` can rise only while the walk is idle. Mutant 109
  overwrites the resident unit's read value only after the register unit
  has taken it, and ``reg_rdata`` carries that value only in the
  acknowledge. Each needs a proof of the mutated RTL against the RTL.
* A version of the bench that places the clearing cycle from register
  reads alone was tried and not taken. It adds a SKIPS check between walks
  that failed as it should on an RTL copy that holds the first window
  open, but ``limit_epoch`` did not finish in 300 s with it, because the
  candidate clearing cycles multiply in the clearing trials. Its brackets
  were 30 to 64 cycles wide.
* Tracker expiry is still not compared exactly at a tracked-page write. An
  exact compare needs the tick phase learned from the port, the expiry
  held in the tail register for each open queue state, and a rule for
  which access's tick a folded entry carries, which the specifications
  leave open.
* Gatesim was not run on the new bench, and no release run was made.
  ``.ci/run`` passed 7 of 7 in 904 s in a fresh clone of fb54555 with an
  empty HOME, its function checks giving the same survivors as above.
