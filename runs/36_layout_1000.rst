.. ---------------------------------------------------------------------------
.. 36_layout_1000.rst
.. First layouts closed at 1 GHz, and the RTL revision taken
.. ---------------------------------------------------------------------------

==============================================
36 First layouts at 1 GHz and the RTL revision
==============================================

The flow now closes at the 1 GHz grade (GRADE 1000): synthesis maps to LVT
and RVT at 1.000 ns, and every repair of placement, clock tree and routing
works to the 1 GHz constraints, with the hold and recovery guards at the
1 GHz goal of 0 ps (commit 4155e13). Three layouts were taken to the
routed and hold-repaired database, each the layout before the recovery
stage, with 4 threads.

1. Release 1.2.1 RTL at 1 GHz
=============================

The unchanged RTL of release 1.2.1 was laid out first, to see what the
flow recovers at the new period on its own. The run 34 table came from a
layout closed at 850 MHz, whose synthesis and repairs never aimed at 1 GHz.

.. table:: Release 1.2.1 RTL, flow at 1 GHz, layout tool's setup at SS (ps)

   ============== ======== ==========================================
   Stage          WNS      Worst path
   ============== ======== ==========================================
   placement      -38.8    ``u_trk0`` meta macro to ``u_trk0.count``
   clock tree     -109.5   ``u_trk0`` meta macro to ``u_dem.u_queue_gate``
   routing        -13.6    ``u_trk0`` meta macro to ``u_dem.u_queue_gate``
   hold repair    -10.7    the same, after 565 hold buffers
   ============== ======== ==========================================

The sign-off (``--only slack``, 1 GHz) read the hold-repaired layout at
-2.4 ps on one endpoint of 21,395, the grant round trip::

   fail setup/func/SS: -0.002387 ns (at least 0), u_trk0.u_meta_ram.u_macro/rd_out[10]
   to u_dem.u_queue_gate.u_cell/ENA; 1 of 21395 endpoints miss, by 0.002387 ns in all

Every class of run 34 but the grant closed once synthesis and repair aimed
at 1 GHz. Of the 246 endpoints that run 34 counted, 245 were left to a
flow that had never been asked for the period.

A trial with the cells of the failing tracker and grant paths swapped to
SLVT after each setup repair (``swap_slvt_paths``, with the classes
``u_trk* -> u_dem*`` and ``u_trk* -> u_trk*``) swapped 1,711 cells at
placement, 64 more in a second round and 192 after the tree, and routed at
+46.1 ps. The swap works, and SLVT was not needed after the grant moved
(section 2).

2. Grant beside the requests (commit ef07546)
==============================================

The grant unit ``u_grant`` moved into the north band between the tracker
channels with the credit counter and the command stage of the Otsego-TPE
specification, section 10.2, and its unit region there held 967 flip-flops
and 2,796 cells in 72.7 by 15.7 um. Synthesis gave 44,041 cells.

.. table:: Grant moved, flow at 1 GHz, layout tool's setup at SS (ps)

   ============== ======== ========
   Stage          WNS      TNS
   ============== ======== ========
   placement      +41.7    0
   clock tree     +25.7    0
   routing        +44.1    0
   hold repair    +10.3    0
   ============== ======== ========

The hold repair added 344 buffers, each named with its path, and took the
worst setup from +44.1 to +10.3 ps, within the guard. The sign-off passed
every slack item of the 1 GHz configuration on this layout, setup and hold
in both modes at SS, TT and FF::

   PASS  slack        42 of 42 items passed, 647 s

No SLVT cell was used, so ``slvt_paths`` stays empty.

3. RTL revisions not taken
==========================

The other rows of run 34 (tracker meta loop, shadow loop, lane heads,
selector search, resident fold, event counters, epoch compare, budget
read) were revised in RTL beside the grant, each keeping every cycle, and
each passed the locked testbench at both periods and the four-state runs.
They were not taken, for these reasons:

* The layout of the grant change alone met 1 GHz at the sign-off (section
  2), so no failing path asks for them any more.
* Synthesis at 1 GHz did not read them better. The tracker, shadow and lane
  revision took the design's synthesis WNS from -94.9 to -188.8 ps and the
  cells from 44,397 to 47,976. The selector, resident and register-block
  revision took it to -183.2 ps, with new misses of up to -152 ps inside the
  selector and the resident unit.
* The proofs of each revised module against its release 1.2.1 version did
  not all finish. The lane, arbiter, shadow banks and resident unit were
  proved equal; the tracker bank (1,200 s), the selector (700 s) and the
  register block (900 s) were undecided, and the locked testbench cannot
  test the stated outcomes of the selector's walk (DR-26).

The release 1.3 RTL revision is therefore the grant move alone.

4. Not run or not checked
=========================

* The layout tool's slack is quoted for each stage; only the two hold
  repaired layouts were timed by the sign-off.
* The trial with SLVT ran on the release 1.2.1 RTL and was not signed off.
