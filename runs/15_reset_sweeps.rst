.. ---------------------------------------------------------------------------
.. 15_reset_sweeps.rst
.. Reset sweeps of the testbench and the access they found
.. ---------------------------------------------------------------------------

=================
15 Reset sweeps
=================

1. Cause
========

The ``resets`` run swept both resets together over ten ``clk_reg`` offsets
of a register write, but gave each reset alone only one point, never started
a reset from a random state, and never reset the core with a migration
command waiting or in the epoch walk. Each new case holds its resets low
for exactly 20 ns, the minimum of the Otsego-TPE interface specification,
section 2. Both reset edges are kept at least 20 ps away from
every clock edge, because a reset edge and a clock edge in one time step are
ordered differently by Verilator and by the four-state simulator.

A rename had also replaced the words "before" and "inside" in failure
messages and comments of the testbench with ``earlier_value`` and
``in_windows``. Both are keywords, so the rename was needed for the
variables but not for the text. The words are restored, and the variables
are now ``old_target``, ``demoted_before`` and ``inside_count``. No other
such substitution was found in the testbench, the reference model or the
tests.

2. Added
========

The table below lists the new cases and checks by run.

==============  ===============================================================
Run             Cases and checks
==============  ===============================================================
every run       first credit exactly on edge 2,051 after the core reset
                release, credits and ``mig_valid`` low from the first core
                edge in reset, ``reg_ack`` and ``reg_rdata`` low in every
                register reset cycle, no ``reg_ack`` without a held request
resets          first-cycle write after both resets at each of the ten
                offsets, core reset with seven commands waiting on a low
                ``mig_ready``, core reset 300 cycles into the epoch walk, a
                whole epoch after it with a register reset in its walk, and
                an access in the last sweep cycle after a core reset and
                after both resets
reset_cycles    each reset alone in each of 24 ``clk_core`` cycles from
                request to acknowledge, for a write and for a read, with
                lane traffic in flight
reset_random    ten rounds, each from a seeded random configuration, lane
                traffic, register traffic, ``mig_ready`` pattern and epoch
                phase, ending in a core, register, joint or staggered reset
==============  ===============================================================

In every reset run, accesses without a credit are presented in each cycle
of a core reset, in the first two cycles after its release and in the last
sweep cycles. None may be captured, credited or counted. After a core
reset the lanes present their first access in the cycle in which the first
credit is seen. After a register reset the first request is raised in the
first ``clk_reg`` cycle and must be acknowledged within nine ``clk_reg``
cycles of the release plus the time of a quiet read (25 ns).

A register write overtaken by a reset is judged by where the reset fell.
An acknowledge that arrives after a core reset fell but before the sweep
ends belongs to a write made before the reset, so the reset value is
expected. A write withdrawn by a register reset after its first
``clk_reg`` edge takes effect, and one withdrawn earlier does not. The
random run prints its seed, which ``+seed=N`` sets (1 in the sign-off
bench). Twenty-four seeds passed.

3. Finding
==========

An access presented in the last sweep cycle is taken by the core. The
capture edge of that access is the edge of the last sweep write (row 2047),
which is also the edge at which ``core_ready`` rises
(``rtl/tpe_sequencer.sv``, line 32). The lane masks the captured valid bit
with ``core_ready`` after that edge (``rtl/tpe_lane_rx.sv``, line 85), so the
access is kept. Its pop then returns a credit while the eight initial
credits are still owed (lines 144 to 150), and each lane returns nine
credits. The ``resets`` run shows it after a core reset and again after
both resets::

    BENCH ERROR cycle 109361: bank 1 row 556 written (tag 000ab688f1) with no access pending
    BENCH ERROR cycle 109365: lane 0 credit returned with no access outstanding
    BENCH ERROR cycle 109365: lane 0 holds more than eight credits
    BENCH ERROR cycle 109431: ACCESSES after an access in the last sweep cycle of a core reset (0020) read 00000002, expected 00000000

Accesses presented on the other probed edges (1, 2 and 2,047 to 2,049) are
dropped.

The lane now masks the captured valid bit with ``core_ready`` as it was at
the capture edge, held in a flop of its own (``ready_at_capture``), so the
pin-to-flop path is unchanged. This is an RTL change after the freeze, made
for this failing run. With it, the sign-off bench and coverage checks
(``--only bench,coverage``) passed::

    PASS  bench        14 of 14 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 107 s

4. Results
==========

The table below gives each run with the RTL before the fix, one run after
another on one thread. The simulator ran in four states.

================  =========  =========  ===========  ===========
Run               Simulated  Result     Verilator    Four-state
================  =========  =========  ===========  ===========
workload          29 us      pass       0.36 s       0.89 s
newpages          20 us      pass       0.16 s       0.52 s
pairs             23 us      pass       0.17 s       0.48 s
tails             26 us      pass       0.20 s       0.54 s
stress            22 us      pass       0.13 s       0.51 s
resets            138 us     fail       1.25 s       1.60 s
epoch_window      33 us      pass       0.24 s       0.53 s
epoch_demote      104 us     pass       2.19 s       1.98 s
reset_cycles      157 us     pass       1.40 s       1.13 s
reset_random      180 us     pass       1.15 s       2.34 s
total                                   7.25 s       10.52 s
================  =========  =========  ===========  ===========

The sign-off command (``--only bench,coverage -j 4``) gave::

    FAIL  bench        13 of 14 items passed, 101 s
            fail run/test=resets: BENCH FAIL test=resets with 22 errors
    ERROR coverage     1 of 2 items passed, 101 s
    SIGNOFF FAIL tpe (not signed off): 0 passed; failed: bench, coverage

The new checks were seen to fail on copies of the RTL with one change each:
``reg_ack`` not masked by the register reset, ``req_level`` kept through a
register reset, and a sweep one row short.

5. Unchecked
============

Coverage was not measured, because the sign-off command does not judge
coverage while a run fails. Mutants were not run.

An acknowledge already in the crossing when the core reset falls still
reaches the pin up to 12.5 ns later (22 of the 48 core-reset points). It
belongs to a request that the core completed before the reset. The
interface specification, section 2.1, held ``reg_ack`` low throughout the
core reset, and now allows such an acknowledge for four ``clk_reg``
cycles, the allowance the bench checks.

Resets shorter than 20 ns, and reset edges within 20 ps of a clock edge,
are not tried.
