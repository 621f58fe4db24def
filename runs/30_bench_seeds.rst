.. ---------------------------------------------------------------------------
.. 30_bench_seeds.rst
.. Seed sweep of the bench and the limit_writes failure
.. ---------------------------------------------------------------------------

==========================
30 Seed sweep of the bench
==========================

1. Sweep
========

``make bench-seeds`` runs each of the twelve bench runs, all of which draw
random values, for every seed in ``SEEDS`` (1 to 20) in two simulators: the
four-state simulator as ``make xprop`` runs it, and Verilator built once as
the sign-off builds it (``--binary --timing``). Each run now prints its test
name and seed on its first line. The table goes to
``build/bench_seeds/seeds.tsv`` and a summary to ``summary.txt``, and the
target fails on any run that fails, crashes, times out, prints no
``BENCH PASS`` or starts with another line. A bad seed list stops it before
any run::

   bench_seeds: seed 'x7' is not a number or a range such as 1..20
   bench_seeds: 5 seeds given, at least 20 wanted

The sweep is not part of CI. At four runs at a time it took 25 minutes, most
of it in the two-state runs, whose model is built without optimization to
keep its build under two minutes.

2. Seeds that reached one process only
=======================================

The demotion limit tests and the lane and migration drivers run in
processes of their own. The four-state simulator keeps a random stream for
each process, so ``+seed`` set only the main process there, and
``limit_writes`` printed the same log for ``+seed=1`` and ``+seed=2``. Its
four errors therefore stayed the same whatever the seed, which the earlier
guess took as a dependence on the simulator's stream. Every process that
draws now seeds itself from the run's seed. Verilator keeps one stream for
all processes, so the fixed-seed runs of the sign-off draw other values
than before.

3. limit_writes
===============

The four errors have one cause, an assumption of the bench that neither
specification makes. A demotion scan pass pops each queue at most once and
ends after queue 7, and only a new excess from the selector starts another
(Otsego-TPE specification, section 6.5). The run made a single epoch of
about 1,800 demotions after its first walk, and the walker moves demoted
rows back to the heads of queue 0 while the limit holds the scans, so the
pass ended with excess still owed. A probe of the banks' scan state in the
four-state run of the old bench shows the first wrong value: bank 1's scan
left queue 7 and stopped in cycle 32,541 and bank 0's in cycle 32,560, with
918 demotions of region 56 still owed and 922 pages resident, so no grant
followed. Every later step
that waits for a grant then failed::

   BENCH ERROR cycle 33959: limit written with bits above its field: STATUS[3] still 0 after 600 cycles
   BENCH ERROR cycle 40198: after a long stop: no demotion within 428 cycles after the limit of 1829 landed
   BENCH ERROR cycle 41398: scans did not go on after a long stop
   BENCH ERROR cycle 41895: limit of zero: no demotion within 428 cycles after the limit of 0 landed

With the seed reaching the limit process, Verilator fails the same way on
seed 1 and on 15 other seeds, so this is not a simulator difference. The
run now refills the emptied rows and lets one walk under a limit of one
start a new pass once an epoch has made 1,000 demotions, in the trials and
before the field tests. The walk clears the count, and every later limit is
written relative to the count, so the trials are unchanged.

4. Results
==========

The table below counts failing seeds of 20 by run, simulator and cause,
before and after the change of ``limit_writes``.

============  ==========  ================================================  ======  =====
Run           Simulator   Cause                                             Before  After
============  ==========  ================================================  ======  =====
limit_writes  four-state  scan pass ended with excess owed                      18      0
limit_writes  four-state  fewer than 10 writes landing at the count              0      1
limit_writes  Verilator   scan pass ended with excess owed                      16      0
limit_writes  Verilator   fewer than 10 writes landing at the count              0      3
tails         four-state  fold count chosen wrongly after an unseen halving      2      2
reset_random  Verilator   STATUS[2] read 0 with demotions owed, not found        1      1
every other   both        none                                                   0      0
============  ==========  ================================================  ======  =====

Before the change the sweep passed 443 of 480 runs. After it
``limit_writes`` passed 36 of 40::

   FAIL     limit_writes seed 3 verilator: BENCH ERROR cycle 54502: 9 writes landing at the count, at least 10 wanted
   FAIL     limit_writes seed 18 four-state: BENCH ERROR cycle 54434: 6 writes landing at the count, at least 10 wanted

The remaining failures stay in the sweep.

* ``limit_writes``, seeds 3, 4 and 13 in Verilator and 18 in four states.
  The scans now run to the end, and these seeds reached the run's own goal
  of ten limit writes that land with the limit equal to the count only 6 to
  9 times in the 80 trials that it allowed. The aim falls short more often
  in the passes after a walk. The goal is a coverage bar of the run, not a
  check of the block. Commit 5441856 allows up to 160 trials while the goal
  is unmet, and the ``limit_writes`` sweep over seeds 1 to 20 then passed
  40 of 40 runs in both simulators. At 120 trials seeds 13 and 18 had
  stopped at 8.
* ``tails``, seeds 6 and 11, four states. Two accesses of one page in
  consecutive cycles meet a tail row. The bank wrote frequency 2 once for
  both (cycle 20,205 for seed 6), which fits a row whose frequency the walker
  had halved unseen in the tail register, halved again on expiry, plus two
  folded accesses. The scoreboard takes the first fit, one access after one
  halving, keeps the second access pending, and every later write of bank 0
  is then out of step. This is a reference-model ambiguity in the expiry
  of tail rows, not fixed here.
* ``reset_random``, seed 14, Verilator. After a register reset during the
  walk of round 5, ``STATUS`` reads ``00000001`` in cycle 103,351 while the
  bench expects ``00000005`` (demotions owed). The cause was not found, and
  an RTL fault is not ruled out.

5. Not checked
==============

The sign-off's bench check passed on the changed bench (``--only
design,bench -j 4``), with its runs at 45 s in all against 42 s before, so
the bench is further above its 40 s budget::

   PASS  bench        16 of 16 items passed, 172 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

Only ``limit_writes`` was swept again after its change, because the change
runs in no other test and draws nothing elsewhere. Coverage and mutants were not run on the changed bench. The run time of ``limit_writes`` grows by
about 5,000 cycles for each new pass, and the bench was already at 42 s in
the sign-off before this change. The tail register of the ``tails`` case was
not read in a waveform, so its explanation rests on the written meta words.
