.. ---------------------------------------------------------------------------
.. 43_refusal_judge.rst
.. Testbench refusal check during the epoch walk
.. ---------------------------------------------------------------------------

================================================
43 Testbench refusal check during the epoch walk
================================================

The bench of release 1.5 judged no refused demotion pop of any region whose
budget the epoch walk had not yet written, which is the held region and
every region after it, for most of each walk. The Otsego-TPE specification,
section 9, holds one region at a time, from the third cycle of its product
step to the cycle after its excess write, for 14 to 45 cycles. A grant unit
that held every region from the walked one upward passed ``limit_epoch``
with that bench. The RTL, the layout and the sign-off figures of release
1.5 are unchanged, so no layout run was made.

1. Change
=========

The scan pop judge now leaves out only the region that the walk is making,
the lowest whose budget the walk has not yet written, and only once the
clear of that region's last histogram row has been seen, because the
product step needs every row of the region (commits 7d0f107 and 385b512).
The cycles from the budget write to the end of the hold were left out
already, because an excess counts as firm only 40 cycles after its write.
The first form of the change left the region out from the budget write of
the region before it, and a grant unit that also held the region during
its histogram reads passed ``limit_epoch`` with it, so the start was moved.

Two RTL copies are kept as cases (commits b6ead9a and ed8fad2, described in
the cases' README), each run as ``make xprop XPROP_TEST=limit_epoch`` in four
states at 1.176 ns::

   grant_hold_upward: BENCH ERROR cycle 89092: bank 1 refused row 1131 of region 10 in cycle 89092 with 2 of 0 demotions made and 2754 owed
   grant_hold_upward: BENCH FAIL test=limit_epoch with 202 errors
   grant_hold_read:   BENCH ERROR cycle 89395: bank 0 refused row 1281 of region 10 in cycle 89395 with 210 of 0 demotions made and 2546 owed
   grant_hold_read:   BENCH FAIL test=limit_epoch with 28 errors

The table gives the grant units tried against the three forms of the judge,
in four states at 1.176 ns. "Demotion run" is the bench run
``epoch_demote,demote_stall,demote_pause,demote_walk_count``. The variants
hold every region from the walked one upward (upward), the walked region
from the start of its histogram reads (reads), the walked region and the
next (next two), the walked region 30 or 60 cycles past the hold (late 30,
late 60), only the next region (next only), and the walked region and the
one before (previous two).

.. table:: Grant unit variants against the refusal judge

   ============== =============== =============== ================ =================
   Grant unit     Run             Release 1.5     From the budget  From the last row
                                  judge           write before     clear (final)
   ============== =============== =============== ================ =================
   RTL            ``limit_epoch`` passes          passes           passes
   RTL            demotion run    passes          passes           passes
   upward         ``limit_epoch`` passes          fails, 194       fails, 202
   reads          ``limit_epoch`` not run         passes           fails, 28
   next two       ``limit_epoch`` not run         fails, 12        fails, 25
   next two       demotion run    not run         passes           passes
   late 30        ``limit_epoch`` not run         passes           passes
   late 30        demotion run    not run         passes           passes
   late 60        both            not run         fails            not run
   next only      both            not run         fails            not run
   previous two   both            not run         fails            not run
   ============== =============== =============== ================ =================

The figures are the errors of the run. The final judge leaves out a subset of the cycles that the second form
leaves out, so each variant that failed under the second form meets the
same refusal check in the same cycles under the final one, but the last
three rows were not run with it.

2. Runs
=======

With the final judge (commit 385b512), the sign-off's function checks at
both grades (``signoff run ... --only design,bench,coverage,mutants``, each
with its own output folder) gave:

.. table:: Function checks with the final judge

   ================== ====================== ======================
   Check              850 MHz                1 GHz
   ================== ====================== ======================
   bench              16 of 16, runs 57 s    16 of 16, runs 60 s
   coverage           99.691% lines,         the same
                      98.024% branches
   mutants            29 of 30, 20 of 20     the same
                      (survivor 5)
   ================== ====================== ======================

The runs went beside the seed sweep, so their times are not comparable with
run 42's 62 and 68 s.

In ``limit_epoch`` at 1.176 ns the judge checked 3,473 scan pops pop by pop
with the release 1.5 bench, 3,879 with the second form and 3,902 with the
final one.

``make bench-seeds`` with the final judge, over seeds 1 to 20 at 1.176,
1.000 and 0.998 ns in both simulators, passed 1,426 of 1,440 runs. The 14
misses are the same runs, with the same first errors in the same cycles, as
run 42 gave with the release 1.5 bench, and none is in the refusal check::

   bench_seeds: 1.176 ns: 480 passed, 0 failed
   bench_seeds: 1.000 ns: 473 passed, 7 failed
   bench_seeds: 0.998 ns: 473 passed, 7 failed
   bench_seeds: 1426 passed, 14 failed

``.ci/run`` passed 11 of 11 steps in 687 s in a fresh clone of commit
37f1652 with an empty HOME.

3. Not run or not checked
=========================

* The gate-level simulations of the sign-off were not run with the changed
  bench. The release 1.5 build keeps no synthesized netlist, and the
  netlists are unchanged.
* A hold kept up to about 35 cycles past its end is not judged, because
  section 9 leaves open the cycle of the count read after the budget write,
  so the judge waits 40 cycles after the budget write.
* A grant unit that holds the walked region and the next one fails only
  ``limit_epoch``, whose demand falls on region 10; the demotion run passes
  it.
* The judge takes the regions one at a time in order, as the steps of
  section 9 are listed. A selector that began one region's product step
  before the budget write of the region before would be failed by it;
  section 9 does not state the order in words.
