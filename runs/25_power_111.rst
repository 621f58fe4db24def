.. ---------------------------------------------------------------------------
.. 25_power_111.rst
.. Power of release 1.1.1 by group
.. ---------------------------------------------------------------------------

====================================
25 Power of release 1.1.1 by group
====================================

The power split (``make power-groups``, ``scripts/power_groups.py``) was run
on the sign-off folder that run 24's release run left for release 1.1.1
(build inputs of commit 5a1ea91), with its routed DEF, at the sign-off's own
setting: SS, with the activity of the bench run ``workload`` on the final
netlist. The enable duty of the ungated groups comes from the enable probe
on the release 1.1.1 RTL (``tests/enable_duty.sv``, bench run
``workload``). The split was written at commit 90737cc. It gives the
figures that every goal of release 1.2 starts from.

1. Power by group
=================

The groups add up to the sign-off total of 150.522 mW, and the macro group
equals the sign-off's macro power, 61.000 mW of it the macro power that the
sign-off limits state. The clock network holds the tree's buffers, the
clock gates and the internal power of every flip-flop's clock pin, which a
second timing session finds with the data pins held (5.8300 mW for all
flip-flops against 5.8296 mW in the sign-off's table).

.. table:: Power by group, release 1.1.1, mW

   =================== ====== ======== ========= ======= ====== =======
   Group               Cells  Internal Switching Leakage Stated   Total
   =================== ====== ======== ========= ======= ====== =======
   clock network          732    6.141     1.860   0.022          8.022
   registers            9,622    0.305     0.166   0.224          0.695
   combinational logic 44,572    1.088     2.339   0.139          3.566
   macros                  24   73.364     0.780   3.094 61.000 138.238
   total               54,950   80.899     5.145   3.478 61.000 150.522
   =================== ====== ======== ========= ======= ====== =======

The standard-cell power, the total less the macro group, is **12.284 mW**.
Of the clock network, 2.879 mW is the tree, 0.009 mW the 21 clock gates
and 5.135 mW the flip-flops' clock pins. Leakage of the standard cells is
0.384 mW at SS.

2. Register groups
==================

The 21 clock gates of release 1.1.1 serve 3,594 flip-flops of the
selector, the demotion queue and the register unit's core side, whose clock
pins draw 0.011 mW. The other 6,028 flip-flops, in 413 register groups, run
on the free clock and draw 5.124 mW on their clock pins. The table gives
the largest ungated groups by module with the duty of their load enable in
the workload.

.. table:: Largest ungated register groups, release 1.1.1

   ================================== ===== =============== ======= =============================
   Group                              Flops Clock pins (uW) Duty    Enable
   ================================== ===== =============== ======= =============================
   ``gen_hist[*].u_hist.forward_*``     568           491   0.065   counter write (forward loop)
   ``gen_hist[*].u_hist.clr_data``      512           444   1       none
   ``u_lane0/1.entries[*]``             912           779   0.050   kept capture at the slot
   ``u_trk0/1.u_fold.entry[*]``         848           740   0.451   access or pop
   ``u_trk0/1`` queue state             864           759   0.541   sweep, serve access or pop
   ``u_trk0/1`` serve registers         198           168   0.459   read cycle
   ``u_res.delta[*]``                   640           550   0.015   region touched (0.567 any)
   ``u_arb`` sample queues              312           249   0.030   sample push at the slot
   ``u_regs`` event counters            224           195   0-0.80  event seen
   ``u_dem`` limit and grant count       32            28   0       limit write, pulse, grant
   ================================== ===== =============== ======= =============================

3. Counts
=========

The layout has 5,550 hold buffers (instances named ``hold`` followed by
digits: 1,657 of the mission ECO round and the rest of the clock tree and
routing stages' repair), 4,104 setup repair buffers drawing 1.116 mW, 711
clock buffers and 21 clock gates. Of its 54,926 standard cells, 17,477
(31.8%, 54.3% of the area) are LVT and 37,449 are RVT, with no SLVT cell.
The cell area is 8,069.94 um2, equal to the sign-off's.

4. Release 1.2 goals from these figures
=======================================

.. table:: Goals of release 1.2

   ======================== =============== ===========================
   Goal                     Release 1.1.1   Bound of release 1.2
   ======================== =============== ===========================
   standard-cell power      12.284 mW       at most 11.056 mW (0.9 times)
   hold buffers             5,550           at most 1,387 (a quarter)
   cell area                8,069.94 um2    at most 8,069.94 um2
   ======================== =============== ===========================

``scripts/check_power_goals.py`` holds these bounds. It fails on a figures
file that it cannot read, and on one over a bound. The power split fails on
a power table without macros (``tests/cases/power_no_macros.tsv``).

5. Not checked
==============

* The clock-pin power of a flip-flop is taken with its data pins held at
  their duty, since the clock-pin tables depend on the state of the data
  pins. Held at a duty of 0 the clock pins would read 4.166 mW, 19% less.
* The hold buffer count rests on the layout tool's naming of them.
* The macro power is the sign-off's estimate on typical-only models.
