.. ---------------------------------------------------------------------------
.. 35_seeds_1000.rst
.. Seed sweep at the 1 GHz periods
.. ---------------------------------------------------------------------------

===================================
35 Seed sweep at the 1 GHz periods
===================================

1. Scope
========

This run records ``make bench-seeds`` at two core periods of release 1.3 on
the release 1.2.1 RTL and bench of commit fdec86f, which are unchanged. At
1.000 ns the register clock spans exactly five core cycles, so the phase
between the clocks never moves and each synchronizer resolves in the same
number of core cycles every time. A period a little off 1.000 ns moves the
phase through every value in a run. The 1.176 ns sweep of run 32 is not
repeated here.

2. Periods
==========

The sweep now takes ``PERIODS`` (default ``1.176 1.000 0.998``) and adds
``+period_ns`` after ``+test`` and ``+seed``, last, as the sign-off adds it.
Each line of ``seeds.tsv`` and each failure in ``summary.txt`` names its
period. The sweep also fails on a line missing from ``seeds.tsv`` and on a
period that ran no run.

The bench toggles ``clk_core`` every half period, and the simulators round
each delay to the 1 ps precision of its timescale. At ``+period_ns=0.999``
the half period of 499.5 ps rounds to 500 ps, and both simulators run the
clock at 1.000 ns (``tests/cases/period_step_tb.sv``, which uses the
bench's clock lines)::

   asked 0.999 ns, applied 1.000 ns over 1000 cycles
   ERROR: tests/cases/period_step_tb.sv:30: period 0.999 ns is not applied as asked

The bench's own delays, such as the random point of a reset, still scale
with 0.999, so such a run is neither the 1.000 ns run nor a moving phase.
``reset_random`` seed 3 in four states printed the same log at both
settings through its first three rounds and then drifted. The script therefore
refuses a period whose half is not a whole step of the bench's timescale,
and the sweep uses 0.998 ns, a ratio of 5.01, which moves the phase by one
core cycle every 100 register cycles. The refusals stop the target before
any run::

   bench_seeds: period 0.999 ns runs as 1.000 ns in the bench, whose clock toggles in whole steps of 1 ps
   bench_seeds: 19 seeds given, at least 20 wanted
   bench_seeds: period '1.0o' is not a number of ns such as 1.000

The table check was run on a hand-made ``seeds.tsv`` with one line doubled
and three missing, and reported each of them and the period with no line.

3. Results
==========

``make bench-seeds SEEDS=1..20 PERIODS="1.000 0.998" SEED_JOBS=3`` ran
both periods in 92 min 31 s, beside other jobs and, for its first 23
minutes, a CI run. 947 of 960 runs passed. The Verilator runs took 6,672 s
and 6,836 s of the sweep at the two periods against 1,426 s and 1,414 s in
four states, because the two-state model is built without optimization.

=============  ===========  ===========  ===========  ===========
Run            1.000 ns     1.000 ns     0.998 ns     0.998 ns
               four-state   Verilator    four-state   Verilator
=============  ===========  ===========  ===========  ===========
workload       20 of 20     20 of 20     20 of 20     20 of 20
newpages       20 of 20     20 of 20     20 of 20     20 of 20
pairs          20 of 20     20 of 20     20 of 20     20 of 20
tails          20 of 20     20 of 20     20 of 20     20 of 20
stress         20 of 20     20 of 20     20 of 20     20 of 20
resets         20 of 20     20 of 20     20 of 20     20 of 20
epoch_window   20 of 20     20 of 20     20 of 20     20 of 20
epoch_demote   20 of 20     20 of 20     20 of 20     20 of 20
reset_cycles   20 of 20     20 of 20     20 of 20     20 of 20
reset_random   19 of 20     20 of 20     19 of 20     20 of 20
limit_epoch    17 of 20     17 of 20     20 of 20     20 of 20
limit_writes   19 of 20     19 of 20     18 of 20     19 of 20
=============  ===========  ===========  ===========  ===========

No failure shows a wrong value from the RTL. Each failing run has a single
error, and each is one of the following.

* ``limit_epoch`` reached 9 grants in a clearing cycle in 31 aimed
  clearings at 1.000 ns, where it wants 10, in seeds 2, 6 and 16 in four
  states and 3, 13 and 18 in Verilator. This is the aim miss of run 32
  (seed 10 in four states at 1.176 ns), but it came in 6 of 40 runs at
  1.000 ns against 1 of 40 at 1.176 ns and none at 0.998 ns. The runs used
  21 to 31 trials at 1.000 ns, 7 of them all 31, and 17 to 29 at 0.998 ns.
  At a fixed phase every ``STATUS`` read samples the same core cycle of a
  register cycle, which is the likely reason, but it was not traced.
* ``limit_writes`` made no write that landed on a grant with the limit one
  above the count in seed 1 in four states at 1.000 ns, and in seed 12 in
  Verilator and seed 13 in four states at 0.998 ns (for seed 1, 25 below,
  0 at and 16 above the count). Seed 17 in Verilator at 1.000 ns made 7
  writes landing at the count in 160 trials, and seed 19 in four states at
  0.998 ns made 9, where it wants 10. Both are aims of the bench's
  coverage, and every limit read and grant was judged right. The other
  seeds made 1 to 6 writes of the first kind. Run 32 saw no such miss at
  1.176 ns, so the aim is thinner near a ratio of 5 at both new periods.
* ``reset_random`` seed 8 in four states fails at cycle 37776::

     BENCH ERROR cycle 37776: EPOCHS sampled in cycle 37764 reads 2, 1 clearing cycles placed at the register port

  A probe of the selector and register unit, added beside the bench in a
  copy of the file list, shows that ``EPOCHS`` is right. The first walk
  started in cycle 14888 and ended in 18130, after the round's register
  reset, and the count became 1. The next round disabled the epochs, wrote
  ``EPOCH`` as 8345 and enabled them in cycle 25568. The walk started in
  cycle 33912, 8344 cycles later, and ended in 37652, and the count became
  2 in cycle 37654. The register port judge had placed the first clearing
  while ``EPOCH`` held 0xFFFFFFFF, which set its horizon 2^32 cycles out.
  An ``EPOCH`` write while disabled and the enable after it keep that
  horizon, so the second clearing was refused. Seed 8 fails the same way
  at 0.998 ns (cycle 37806). At 1.176 ns the same two walks end and the
  count reaches 2 in cycle 37290, but no ``EPOCHS`` read falls between that
  and the next reset, so the run passes. This is a gap of the bench that
  needs a register reset during a walk, and it does not depend on the
  clock ratio.

The lead reruns the sweep on the new RTL of this release with ``make
bench-seeds SEED_JOBS=3``, which takes all three periods by default. The
two-state bench is rebuilt when an RTL or bench file changes.

4. Not done or not checked
==========================

* The 1.176 ns sweep was not rerun on this commit. Run 32 passed 479 of
  480 there.
* The sign-off's bench at 1 GHz (``signoff run signoff/tpe_1000.toml
  --only design,bench``) was not run.
* The bench prints nothing that shows the period it ran at. Only the copy
  of its clock lines in ``tests/cases`` measures the period applied.
* No fault was injected at the new periods, so the sweep does not show
  that the bench catches a synchronizer that resolves one cycle late.
* The causes of the ``limit_epoch`` and ``limit_writes`` aim misses at
  1.000 ns are read from their notes, not traced.
