.. ---------------------------------------------------------------------------
.. 24_release_111.rst
.. Release 1.1.1 sign-off runs
.. ---------------------------------------------------------------------------

==================
24 Release 1.1.1
==================

1. Limit bench and mutants
==========================

Run 23 left release 1.1 at 24 of 30 mutants from the changed modules,
against a bar of 85%. The testbench in ``eco/demote_limit.patch`` now
judges each demotion pop of the limit runs in its own cycle, reads
``STATUS``, ``EPOCHS`` and ``DEMOTE_LIMIT`` at the cycle that each read
samples, and reads the clearing cycle of every epoch of ``limit_epoch`` at
the register port. The RTL hunks of the patch are unchanged.

The sign-off command ran the bench, mutant and coverage checks of
``signoff/tpe_eco.toml`` together on four threads, on commit 2fb59f7, with
its output in ``/var/cache/otsego/tbh/out_final``::

    PASS  bench        16 of 16 items passed, 334 s
    PASS  coverage     3 of 3 items passed, 338 s
    PASS  mutants      13 of 13 items passed, 602 s

The figures of that run are given in the table below, against run 23.

.. table:: Function checks of release 1.1

   ======================== ========================= =========================
   Figure                   Run 23 (a7ba183)          Run 24 (2fb59f7)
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

2. Counts of the limit runs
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

3. Not checked
==============

* The interface specification (section 5.1) states that a read returns the
  value of the cycle that ends at the sixth core edge after the register
  edge that takes it. The design returns the value of the cycle that ends at
  the fifth, which is the cycle in which a write lands. The testbench
  checks the fifth, and the difference stays open until the specification
  or the register unit is changed.
* The testbench takes the clearing cycle from the selector's walk (five
  cycles after the budget write of region 63) and confirms it with register
  reads. It does not derive it from the register-level statement alone.
  ``limit_writes`` and ``reset_random`` do not read their clearing cycles.
* Pops are judged in their own cycle only while every tracker row is on
  queue 0, which holds in the limit runs. Elsewhere a refused pop still
  fails only where no walker pop explains it.
* Gate-level simulation of the new bench was not run.
