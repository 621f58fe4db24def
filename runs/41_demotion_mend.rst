.. ---------------------------------------------------------------------------
.. 41_demotion_mend.rst
.. Demotion after pauses and at the walk's count read
.. ---------------------------------------------------------------------------

======================================================
41 Demotion after pauses and at the walk's count read
======================================================

Directed tests at the ports found three defects in the demotion path of
release 1.4. A migration engine that held ``mig_ready`` low left most of an
epoch's owed demotions undone, a pause of the scans by the limit or by
``CTRL[1]`` did the same, and a region whose demotions ran while the walk
read its count ended below its budget. The bench gained a test for each,
the RTL was mended (commits d8b3cc9 and ad3a0eb), and the documents state the mended
behaviour (commit 26ce899).

1. Causes
=========

* The scan enable ``u_grant.demote_active`` held ``CTRL[1]``, some region
  available and not "reached next", with no term for the queue credit.
  With no credit left, the banks' scans kept popping rows, the grant
  refused each of them, and the bank appended it as a walker pop and
  counted it against the scan. The scan ended after queue 7, and only a
  new nonzero excess from a walk started another.
* A bank keeps of its scan only the queue and the pops left. During any
  pause the walker pops every queue head and appends the level-0 rows
  behind those that the scan has passed, so a scan that went on where it
  stopped reached rows it had already seen and ended with demotions owed.
* A grant in cycle *c* takes its unit of excess at the end of *c* + 1, and
  its loss reaches the resident delta from *c* + 3. The selector reads the
  count in cycle *x*, and the new excess replaces the old one at the end of
  *x* + 3. A grant of the region from *x* - 2 to *x* + 2 was counted in
  the count and took its unit from the excess that was then replaced, so
  the page was owed again.

2. Mend
=======

The scan enable now also holds a credit left after the current grant, so
the scans pause while eight commands wait. The grant unit sets the restart
to the banks in the cycle in which the scan enable rises as well as on a
nonzero excess, so every scan starts again at queue 0 when a pause ends,
whatever ended it. The selector registers a hold (``walk_hold``,
``walk_hold_region``) from the second cycle of a region's product step up
to and including the cycle in which its excess is written, the grant unit
registers it again, and it refuses that region's pops while it is held.
``STATUS[2]`` keeps the owed term without the limit, the credit and the
hold. The first form of the mend used the selector's hold in the grant
logic directly, and its layout passed the sign-off at both grades, but the
bus plan check found the hold's path from the selector through the grant
logic to the banks' queue registers as two unplanned buses (run 42), so the
grant unit now registers it (commit ad3a0eb). The mend adds fourteen
flip-flops, seven in the selector and seven in the grant unit. Restarting the scans at queue 0 on every rise
of the enable was chosen over keeping each scan's place, because the
walker's appends during a pause move the rows that the scan has not yet
reached.

3. Tests
========

The bench's new tests ``demote_stall``, ``demote_pause`` and
``demote_walk_count`` follow the inputs of the three defects, and the
fifth walk of ``epoch_demote`` now expects region 61's owed demotions to be
made once ``mig_ready`` returns (commit 711dfd5). The sign-off allows
twelve bench runs, so a run may name several tests, each later one after a
core reset of its own, and the three new tests follow ``epoch_demote`` in
one run (commit e1ac514). On the RTL of release 1.4, in the two-state
simulator::

   walk 5: region 61 still owes 8 demotions after the migration engine took commands again
   engine stalled: 628 demotions still owed 20000 cycles later, last grant in cycle 115187
   after the limit pauses: 233 demotions still owed 12000 cycles later, last grant in cycle 58246
   page 3cfc7cfb3 of region 0 demoted with no excess owed
   round 0: RESIDENT of region 0 reads 0 after its demotions, expected its budget of 4

The first two lines come from the combined run, whose later errors the
bench stops printing after 40, and the others from runs of each new test
behind ``workload``, so that each is seen to fail in a chained place. The
same lines appear at 1.000 ns. On the mended RTL the combined run passes
at 1.176 and 1.000 ns, in 63 and 60 s of the two-state simulator, and the
three new tests pass alone in the four-state simulator at both periods.

.. table:: The demotion run before and after the mend, 1.176 ns

   ==================================== ================== ==================
   Test in the run                      Release 1.4 RTL    Mended RTL
   ==================================== ================== ==================
   ``epoch_demote``, walk 5             8 demotions owed   passes
   ``demote_stall``, held low           628 owed           passes
   ``demote_pause``, limit pauses       233 owed           passes
   ``demote_walk_count``, round 0       ``RESIDENT`` 0     passes, 4
   ==================================== ================== ==================

``limit_epoch`` searched for a grant in the cycle in which the walk writes
a zero excess of the same region, which the hold now rules out, so it now
fails if such a grant occurs, in two attempts. The scoreboard follows the
mended scans: the end of a pause may restart them at queue 0 in a cycle
that the bench cannot see, so while a pause may be ending each open state
may restart, and after a sure pause the restart is sure; the rise of the
enable may restart them once more just after a new excess; a scan that
passes an empty queue may leave that pair to the walker; and the refusal
check leaves out a region's pops while the walk holds it.

4. Not run or not checked
=========================

* In ``demote_stall`` only the first round, with ``mig_ready`` held low,
  fails on the release 1.4 RTL. The rounds with stalls of up to 400 cycles
  and with ``mig_ready`` low in 30% of the cycles follow in the same test
  and pass there, because the excess left by the failed first round is
  restarted by the next walk. They were not run alone from a reset.
* The queue follower's allowances for a restart at the end of a pause and
  for a pair given to the walker at an empty queue loosen it slightly.
* ``limit_writes`` now sees its first grant 1,894 cycles after the limit
  lifts, close to its bound, because the scans start again at queue 0.
* ``limit_epoch`` in its changed form was not run on the release 1.4 RTL.
* The bench runs take longer in the two-state simulator: ``limit_writes``
  about 50 s against 21.5 s, and ``epoch_demote`` about 24 s against
  16.7 s, from the restarts and the queue follower's extra open states.
