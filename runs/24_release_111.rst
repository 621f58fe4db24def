.. ---------------------------------------------------------------------------
.. 24_release_111.rst
.. Release 1.1.1, the demotion limit ECO closed at its causes
.. ---------------------------------------------------------------------------

=======================================================
24 Release 1.1.1: the demotion limit ECO at its causes
=======================================================

Release 1.1 (run 23) missed three sign-off items: the clock slew at the
ECO's 53 flip-flops, setup against the ECO's goal of +50 ps, and the mutant
bar. The ECO was run again from the routed release 1.0.1 database, whose
RTL, scripts and database stay as they were. Every attempt has a line in
``runs/runs.csv``. Layout figures are the layout tool's own timing after
extraction, which reads the release 1.0.1 layout at +47.2 ps setup and
+13.1 ps hold, about 12 ps below the sign-off setup.

1. Clock of the added flip-flops
================================

The ECO clock stage (``flow/eco_clock.tcl``) was first run on the run 23
database, where it failed as it should::

   eco_clock: 53 added flops, clock slew at TT up to 147.7 ps (limit 60.0)
   eco_clock: arrival at SS 378.7 to 418.6 ps, up to +134.8 ps from their data partners (limit the tree's own skew, 29.7 ps)

The cause was the leaf buffer's parent. Release 1.1 drove its one BUFx8 leaf
from ``clknet_5_15__f_clk_core``, the branch of the scan enable flip-flop,
whose buffer stands at x = 280 um, while 52 of the flip-flops lay at
x = 105 to 116 um. The project's clock check judged only the port
flip-flops and passed that layout. It now judges the earliest and latest
sink of every clock, and fails on the run 23 report
(``tests/cases/clock_late_leaf.rpt``)::

   fail: clk_core at SS: latest sink +131.3 ps from the mean, limit 58.8

The ECO now clocks each added flip-flop from the branch of its nearest old
leaf. The tree's leaves are mostly BUFx4 with 12 sinks, so the 52 flip-flops
of one branch share five new BUFx4 leaves of 10 or 11 sinks. The second
attempt hung the epoch pulse flip-flop on an SRAM's own clock buffer, which
counts as a leaf of one sink, and was stopped; leaves that clock an SRAM now
take no flip-flop, and that flip-flop got a BUFx4 leaf of its own.

.. table:: Clock of the added flip-flops

   ============================== ================= ======================
   Figure                         Run 23 (a7ba183)  Kept (d2a9a00)
   ============================== ================= ======================
   slew at TT, layout tool        147.7 ps          26.9 ps
   slew at TT, sign-off           153.5 ps          28.0 ps (worst pin of
                                                    the block)
   arrival at SS                  378.7 to 418.6 ps 271.7 to 301.2 ps
   offset from data partners      +134.8 ps         -29.3 ps (limit 29.7)
   skew of the other sinks, SS    47.6 ps           29.8 ps
   ============================== ================= ======================

2. Setup at SS
==============

With the clock on time, the added logic missed setup by 167.8 ps before
repair, and the repair stopped at -31.5 ps. Three attempts followed, each
at its cause.

The limit's registers had been placed at the mean of their neighbours, and
the register unit's read data pulled them 130 um west of the grant, whose
driver (``remap11379``) stands at x = 244 um. The grant then crossed that
distance through a buffer and two gates of x1 drive::

   57.8 1245.0 v remap11379/Y (AO21x2_ASAP7_75t_L)
   37.0 1282.0 v eco_limit_granted_buffer/Y (BUFx6f_ASAP7_75t_L)
   ...
   85.9 1413.0 ^ eco_limit__524_/Y (AOI21x1_ASAP7_75t_L)

Placing the limit's registers beside the grant's driver took the repair to
+3.7 ps. Removing the grant's buffer gained 1.5 ps only, because the grant's
own gate slowed by 18 ps under the added load. The added logic was then
given the grant in both polarities from a copy and a complement of its
last gate, beside it on the same inputs, and each register's data as one
AND-OR term of the grant (DR-20). With the last gate of each register's data
placed beside its register, the mission round reads +47.2 ps, on release
1.0.1's own worst path, and the ECO's paths +71.2 ps or more. A further try
to let the repair spend more area gained nothing and was dropped.

.. table:: Setup and hold in the layout tool, mission round

   ============================================ ============ ============
   Attempt                                      Setup (ps)   Hold (ps)
   ============================================ ============ ============
   leaves of the tree's size, old placement     -31.5        +13.1
   limit registers beside the grant's driver    +3.7         +13.0
   grant buffer removed                         +5.2         +11.4
   grant copy and complement                    -52.5        +12.6
   data gates beside their registers (kept)     +47.2        +13.1
   ============================================ ============ ============

The copy-and-complement attempt was worse at first because synthesis folded
the reset and ``CTRL[1]`` into each register's last gate, which the mean
placement then pulled 33 um away from its register.

3. Repair of the touched paths
==============================

Hold before the repair is +12.6 ps. After the mission round's setup repair
one end fell below the 10 ps margin, the scan path from
``u_regs.core_wdata[1]`` to ``u_regs.accesses_count[11]``, whose driver now
also feeds the new ``u_dem.limit_data[1]``. The layout tool's hold repair
added 37 buffers for it, 36 of them on old nets at ends that met the margin,
and 15 of those could not be removed again (RSZ-0097). The repair is now run
without padding, through the hook in ``tools/``, and the stage fails on any
hold buffer that does not end a path under the margin. One hold buffer
remains, on the ECO's net::

   buffer           net_of net        endpoint                                slack_ps  startpoint
   hold17173        eco   _000918_    u_regs.accesses_count[11]$_SDFF_PP0_/SI      7.9  u_regs.core_wdata[1]$_DFFE_PP_/QN

No hold buffer stands on an old net. The repair rounds add 32 cells: 31 in
mission mode (buffers and sizing of the added logic's long nets, and the
hold buffer) and one in shift mode.

4. Sign-off of the layout
=========================

A sign-off run of ``signoff/tpe_eco.toml`` on the kept layout, with
``--only slack,clocks,electrical,frozen,equiv,rtl``, passed all but the clock
check, which failed only because nothing failed under its pending row::

   PASS  frozen       7 of 7 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  rtl          6 of 6 items passed, 355 s
   PASS  electrical   13 of 13 items passed, 484 s
   PASS  slack        42 of 42 items passed, 485 s
   FAIL  clocks       16 of 17 items passed, 869 s
           fail pending/slew/*/TT: nothing fails under the pending row tpe_eco:clocks:slew/*/TT: remove the row
   figures: period_ns=1.176 setup_slack_ns=0.059326 hold_slack_ns=0.012348

The pending rows of setup and clock slew were removed. The frozen check
counts 344 cells added, 9 removed, none moved or resized, and 487 nets
rerouted. The ``cells_added`` goal is now 360, derived from this plan: 295
cells of added logic, 17 at its boundary and clock, and 32 repair cells.

.. table:: Release 1.1 and 1.1.1 at sign-off

   ========================== ================ ================
   Figure                     Release 1.1      Release 1.1.1
   ========================== ================ ================
   setup at SS, func          +30.7 ps         +59.3 ps
   hold at FF, func           +12.2 ps         +12.3 ps
   hold at SS, func           +35.1 ps         +35.1 ps
   setup at SS, shift         +1,079.3 ps      +1,080.0 ps
   clock slew at TT           153.5 ps         28.0 ps
   clock skew at SS, layout   145.2 ps         31.4 ps
   cells added                576              344
   nets rerouted              821              487
   ========================== ================ ================

The project's own checks of release 1.1 (``make checks-1.1``) passed on this
build: shift simulation of 8 chains with 9,617 flip-flops, the four-state
run, floorplan, utilization and clock checks, the bus plan (worst bus slack
+63.8 ps, excess bus 79 um), integration tables, abstract probe and route,
and the LEF's 282 pins equal to release 1.0.1's.

5. Limit bench and mutants
==========================

Run 23 left release 1.1 at 24 of 30 mutants from the changed modules,
against a bar of 85%. The testbench in ``eco/demote_limit.patch`` now
judges each demotion pop of the limit runs in its own cycle, reads
``STATUS``, ``EPOCHS`` and ``DEMOTE_LIMIT`` at the cycle that each read
samples, and reads the clearing cycle of every epoch of ``limit_epoch`` at
the register port. The RTL hunks of the patch are unchanged.

The sign-off command ran the bench, mutant and coverage checks of
``signoff/tpe_eco.toml`` together on four threads, on the patch of commit
154d1eb::

    PASS  bench        16 of 16 items passed, 334 s
    PASS  coverage     3 of 3 items passed, 338 s
    PASS  mutants      13 of 13 items passed, 602 s

The figures of that run are given in the table below, against run 23.

.. table:: Function checks of release 1.1

   ======================== ========================= =========================
   Figure                   Run 23 (a7ba183)          Run 24 (154d1eb)
   ======================== ========================= =========================
   mutants, changed modules 24 of 30 (80%)            27 of 30 (90%)
   mutants, control logic   20 of 20                  20 of 20
   line coverage            99.89%                    99.89%
   branch coverage          98.47%                    98.47%
   bench runs               12 pass                   12 pass
   ======================== ========================= =========================

The three mutants that the new checks catch are listed below with the run
and the check that fails first.

.. table:: Mutants caught by the limit bench

   ====== ============== ============================================================
   Mutant Run            First failure
   ====== ============== ============================================================
   11     limit_writes   a pop of region 56 refused in the cycle after a grant, while
                         152 of 163 demotions are made (pop-by-pop refusal check)
   19     limit_epoch    pages of region 10 demoted after its excess was replaced with
                         zero, because the floor of the excess is lost
   23     limit_writes   a pop of region 56 refused in the cycle after a grant of the
                         same region, with no limit and 2,729 owed
   ====== ============== ============================================================

The other three survivors change no output:

* Mutant 8 holds the enable of the queue clock gate at 1. Every register
  on that clock keeps its value in a cycle where the enable was 0, because
  then no excess arrives, no bank requests a pop and the build register is
  empty, so an extra clock edge writes nothing new.
* Mutant 16 lets the ``CORE_COLLECT`` arm of the register unit also match
  ``CORE_DONE``. In that state the arm keeps the acknowledge and the state
  while ``req_seen`` is high and clears both when it falls, as the default
  arm does. It also sets ``abandon``, which only the decode and collect
  arms read and which the idle arm clears on the edge that leaves it. The
  read data register has a compare of its own.
* Mutant 24 resets the grant enable to 1. It differs only while the core
  reset is asserted and in the cycle after, when both banks' serve
  registers are still in reset, so no pop asks for a grant.

6. Counts of the limit runs
===========================

The limit runs print the counts in the table below, from the same run.

.. table:: Limit cases reached

   ============================================== ============== ======
   Case                                           Run            Count
   ============================================== ============== ======
   limit write landing at the count               limit_writes   12
   grant in the clearing cycle                    limit_epoch    11
   grant in the cycle of a zero excess            limit_epoch    1
   grants in consecutive cycles under a limit     both           1,521
   pops judged in their own cycle                 both           4,589
   epochs with the clearing cycle read            limit_epoch    25
   ============================================== ============== ======

Of the 25 epochs, 10 had the clearing cycle bounded from both sides by
reads in the cycles beside it, 14 from one side, and one only by reads that
do not bound it to one cycle. Every read agreed with the clearing cycle.

7. Specification corrected
==========================

The exact reads showed that the interface specification's first statement
of the read sample cycle (section 5.1) was one core edge late: a read that
the register side takes at a ``clk_reg`` edge returns the value of the cycle
that ends at the fifth rising edge of ``clk_core`` after it, the cycle in
which a ``DEMOTE_LIMIT`` write lands, not the sixth. In ``limit_writes`` a
read decoded in core cycle 31891 took its data at the end of cycle 31892
and returned ``STATUS[3]`` as 0, which rose in cycle 31893. The register
unit was not changed; the specification now states the fifth edge, and the
testbench checks it.

8. CI and release run
=====================

CI now runs the function checks of both releases in the background beside
the flow steps. ``.ci/run`` passed all 9 steps in a fresh clone of f72713e
with an empty HOME in 604 s, and in a fresh clone of 5a1ea91 in 702 s,
while the record run below shared the machine. Run 23's CI took about
24 minutes.

In a clean clone of 5a1ea91, with the locked limits beside it, ``make -j2
all release11`` rebuilt release 1.0.1 and the ECO in 501 s, with the same
ECO figures as above, and the same layout pictures byte for byte. ``make
signoff-record-1.1`` then wrote release 1.1.1's figures to
``runs/signoff.csv`` (8 checks passed), and ``make signoff`` ran the
project's own checks on both releases, which passed, and the sign-off
command on both configurations at the release bars, side by side::

   SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. table:: Sign-off of release 1.1.1 in run 24

   ========================== =========================================
   Check                      Result
   ========================== =========================================
   frozen                     7 of 7; 344 cells added, 9 removed, 0 moved
                              or resized, 487 nets rerouted
   goals                      9 of 9; cells_added 344 (at most 360),
                              setup +59.3 ps, hold +12.3 ps
   clocks                     worst slew 28.0 ps at TT, port flip-flops
                              within 9.6 ps of the mean
   mutants                    27 of 30 (90%) and 20 of 20
   coverage                   99.89% lines, 98.47% branches
   ir                         2.51% (VSS), 2.47% (VDD)
   drc, lvs, routing          pass, 0 router violations
   record                     18 of 18 equal to the record run
   ========================== =========================================

Release 1.0.1 gave SIGNOFF PASS in the same run with its record of run 17
unchanged (18 of 18). The whole script took 6,530 s.

9. Not checked
==============

* The testbench takes the clearing cycle from the selector's walk (five
  cycles after the budget write of region 63) and confirms it with register
  reads. It does not derive it from the register-level statement alone.
  ``limit_writes`` and ``reset_random`` do not read their clearing cycles.
* Pops are judged in their own cycle only while every tracker row is on
  queue 0, which holds in the limit runs. Elsewhere a refused pop still
  fails only where no walker pop explains it.
* Gate-level simulation of the new bench was not run.
* Mutants 8, 16 and 24 were argued by hand to change no output, with no
  formal proof. Mutant 23 is caught because ``limit_writes`` demotes region
  56, where the draw put it.
* The added flip-flops' clock lies within 29.3 ps of their data partners
  against the limit of 29.7 ps, so the ECO clock stage has little room.
* The ECO clock stage's slew and arrival are the layout tool's; the
  sign-off clocks check judges slew at every pin and skew at the port
  flip-flops only.
